Clock tree to GDS
=================

Run route_1 took the placed chip of place_5 through the clock tree, global
and detailed routing, antenna repair, fill cells and the GDS, then added the
seal ring and metal fill. It ran in its own flow folder
(``make FLOW_DIR=build/flow-route gds``) from the netlist and settings of
place_5. Timing is in the functional mode unless a row says otherwise, one
corner in each session. The tree and global-route rows use wires estimated
by the router, and the final row uses wires that OpenROAD extracted from the
final DEF.

Stages
------

========= ========= ========= ========= ========= ========== =========== ====== ============ ============
Stage     Slow WNS  Slow TNS  Slow hold Fast WNS  Fast hold  Overflow    DRC    Design area  Run time
          (ns)      (ns)      (ns)      (ns)      (ns)                          (um2)
========= ========= ========= ========= ========= ========== =========== ====== ============ ============
place     +0.151    0.000     +0.084    n/r       n/r        n/r         n/r    801,606      3 min
cts       +0.193    0.000     +0.161    +1.729    +0.149     n/r         n/r    821,015      21 s
grt       +0.477    0.000     +0.371    +2.071    +0.136     17 tracks   n/r    828,201      9 s
route     n/r       n/r       n/r       n/r       n/r        n/r         0      828,359      5 s
final     +0.263    0.000     +0.166    +2.044    +0.023     n/r         0      828,359      14 s
========= ========= ========= ========= ========= ========== =========== ====== ============ ============

The place row has ideal clocks. All TNS values at the fast corner are 0.000.
Overflow is the global router's count against the adjusted capacity (15
gcell edges), and none of these edges lacks a free track. The DRC column is the
detailed router's own count after the last iteration. Seal ring and metal
fill took another 2 minutes. n/r: not reported by that stage.

The scan and capture modes miss setup at the slow corner, at every stage
from the tree on:

========= ========= ========= ========= =========
Stage     Slow WNS  Slow TNS  Fast WNS  Fast hold
========= ========= ========= ========= =========
cts       -3.431    -15.991   +3.954    +0.149
grt       -2.680    -11.798   +4.429    +0.136
final     -2.451    -11.846   +4.449    +0.075
========= ========= ========= ========= =========

The BIST mode gave the same figures as the functional mode.

Port registers on both edges
----------------------------

Timed with the tree for the first time, the port registers of each port
clock were further apart than the sign-off limit at the slow corner::

   cts check: FAIL port registers of A_CLK    117, latency 1.102 to 1.764, mean 1.180, farthest 0.584
   cts check: FAIL port registers of B_CLK    117, latency 1.200 to 1.839, mean 1.329, farthest 0.510
   cts check: FAIL port registers of OUT_CLK   32, latency 3.284 to 4.628, mean 3.953, farthest 0.675

The tree itself is balanced to 0.1 ns. The input pad takes 0.74 ns for a
falling edge and 0.14 ns for a rising one at the slow corner, and the
half-word registers on the falling edge see that difference. The repair
hook now puts two delay cells in front of the rising-edge port registers on
each of their leaf nets (182 cells in all), as described in the clock tree
document. The first run of the fix left ``OUT_CLK`` at 0.345 ns with
``sg13g2_dlygate4sd1_1`` second in its chain, and ``sg13g2_dlygate4sd2_1``
brought it under 300 ps. After the fix, on the final layout:

============ ========== ========== ========== ==========
Clock        Slow       Slow       Fast       Fast
             before     after      before     after
============ ========== ========== ========== ==========
``A_CLK``    0.584      0.268      0.237      0.101
``B_CLK``    0.510      0.181      0.213      0.072
``C_CLK``    0.473      0.147      0.200      0.061
``OUT_CLK``  0.675      0.282      0.254      0.084
============ ========== ========== ========== ==========

Each value is the largest distance in ns of one port register's latency
from the mean of its clock. The before values are from the tree stage with
placement estimates, the after values from the final layout.

Hold after routing
------------------

With a hold margin of 0.1 ns, the extracted layout missed hold at the fast
corner on three ``RING_DIN`` paths::

   Startpoint: RING_DIN (input port clocked by RING_CLK)
   Endpoint: u_core.u_ring_link.idle_count[3]$_DFFE_PN0P_
              -0.019   slack (VIOLATED)

They had 0.10 ns at global route. The margin is now 0.15 ns, and the fast
hold slack of the final layout is +0.023 ns, on the same paths. They read
about 0.13 ns worse on the extracted layout than the router estimated at
global route, and the cause was not found.

Global route
------------

At the floorplan's layer adjustments (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15) the global router left 55 gcell edges over the
adjusted capacity by 63 tracks, at the elbow of the L around
(980, 910) um and along the pin edge of lane A. The global-route hook now
sets 0.6, 0.4, 0.1 and 0.1, which left 9 edges at a hold margin of 0.1 and
15 edges (17 tracks) at 0.15. None of these edges is short of free tracks.
The tightest area, (979, 907) to (1008, 936) um, was filled to 113% of what
the detailed router can use.

Lower adjustments, down to 0.4, 0.2, 0 and 0, still left one edge over by 2
tracks, so the crowding at the elbow comes from the placement. The
detailed route was started with this overflow and ended with 0 violations
after 7 iterations. Antenna repair after global route, 30% below the
limits, added 16 diodes, and the repair after detailed routing added 13 in
two rounds, after which no antenna violation was left.

Seal ring and fill
------------------

``flow/seal_and_fill.py`` adds the kit's seal ring over the whole die
(2,420 um) and the kit's metal fill on Metal1 to TopMetal2. The result opens
with one top cell, and the seal ring spans the die::

   seal and fill: PASS tcc_chip opens, seal ring cell sealring spans (0,0;2420,2420)

Activ and GatPoly were left unfilled (``no_activ``), because that step of the
kit's fill takes very long on a die of this size.

Open and unchecked
------------------

- The scan and capture modes miss setup by up to 2.45 ns at the slow corner
  on five scan outputs, from the last register of a chain (a port's
  ``first_half``, on the falling edge) to ``OUT_DATA``. Hold repair added
  four to seven ``sg13g2_dlygate4sd3_1`` (about 0.6 ns each) on each of
  these paths. It was
  fixing a hold check between the port clock and ``OUT_CLK_PORT``, which the
  flow constraints time as related clocks. They should cut hold and bound
  those paths as they do for the other scan links.
- The router's own extraction counts the pad and bond pad pin shapes as
  1.6 pF of wire on each pad net, which has no wire, and its timing of the
  routed layout is far worse (slow WNS -2.644 ns, hold -0.848 ns). The final row uses
  OpenROAD's extraction instead. Sign-off's extraction was not run.
- The typical corner, clock-pin slew at it, and sign-off itself were not
  run. The kit's DRC, LVS and density checks were not run, and Activ and
  GatPoly have no fill. The TopMetal2 spacing check passed on the flow's
  GDS.
- The routed netlist was not checked for equivalence. The balance cells sit
  on clock nets, and repair added 991 hold cells and 29 antenna diodes.
- The ``CLK`` tree has 24 levels and spans 0.66 ns of skew at the tree
  stage. The tree builder warned that cells stand up to 482 um apart and that
  two register paths differ by 18 cells.
