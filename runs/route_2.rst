Clock slew, port hold and scan-out closure
==========================================

Run route_2 took the synthesised netlist of the frozen RTL (22,621 logic
cells) from the floorplan to the sealed GDS in a flow folder of its own
(``make FLOW_DIR=build/flow-close gds``), with two changes to the flow of
run signoff_1. The clock balance chains end on a buffer of the tree's leaf
size, and a timing repair on the extracted routed layout
(``make flow-eco``) runs between detailed routing and the final report.
The final stage timing now scales the extracted capacitance as sign-off's
corners do. The layout was timed with ``make flow-route-timing`` in all four modes and
judged by sign-off (``signoff run`` with ``--only slack,clocks,electrical``)
on a scratch copy of the sign-off configuration whose files point at this
folder. The whole flow took about 10 minutes, of which the repair after
routing took under 2.

Results
-------

Both columns are sign-off's figures. The signoff_1 column is the full run on
that run's layout, the route_2 column the partial run on this one.

=========================================== ===================== ==================
Item                                        signoff_1             route_2
=========================================== ===================== ==================
Clock-pin slew at typical (at most 150 ps)  165.7 ps, 136 of      54.4 ps, none over
                                            2,930 pins over
Hold, func and bist, fast                   -0.018 ns, 4 ends     +0.122 ns
Output setup, scan and capture, slow        -0.247 ns, 3 ends     +1.157 ns
Setup, func and bist, slow                  +0.409 ns             +0.291 ns
Hold, scan and capture, fast                +0.076 ns             +0.122 ns
Port skew of ``B_CLK``, func, slow          0.320 of 0.749 ns     0.296 of 0.749 ns
Port skew of ``CLK``, scan, slow            0.872 of 1.2 ns       0.916 of 1.2 ns
=========================================== ===================== ==================

The three slack and clock items now pass. Their rows in the sign-off's
pending list fail instead, because nothing fails under them::

   FAIL  slack        84 of 88 items passed, 59 s
     fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row
       tcc:slack:hold/func/fast_1p32V_m40C: remove the row
   PASS  electrical   37 of 37 items passed, 59 s
   FAIL  clocks       44 of 45 items passed, 110 s
     fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row
       tcc:clocks:slew/*/typ_1p20V_25C: remove the row

Clock slew
----------

Every clock pin over 130 ps at the typical corner was on a balance net, the
leaf that the repair hook hangs behind its delay chain. The chain's last
cell, ``sg13g2_buf_1``, drove eight FIFO word registers (166 ps), and in the
output chain ``sg13g2_dlygate4sd2_1`` drove six (145 to 150 ps). The rest
of the tree stayed at 53 ps or less with its own ``sg13g2_buf_4`` leaves. Each
chain now ends on ``sg13g2_buf_4``, and the port chains start on
``sg13g2_dlygate4sd2_1`` in place of ``sg13g2_dlygate4sd1_1``, so that the
storage registers keep their latency. A trial on signoff_1's parasitics with
the cells swapped gave 55 ps on the port leaves and a slow-corner spread of
0.22 to 0.26 ns. At global route the typical slew went from 170 ps on the
signoff_1 flow to 56 ps, and sign-off read 54.4 ps on the final layout.

Port input hold
---------------

The four ``RING_DIN`` ends lost their margin in detailed routing. The pad
net ``_00196_`` runs 1.2 mm from ``u_pad_ring_din`` at the north edge to the
first hold delay cell beside the ring link. Its global route puts the long
run on Metal2, and the router laid it on Metal4 (Metal5 for the short
horizontal leg after the antenna repair), with 773 ohm and 108 fF
extracted. The same path on signoff_1's layout, at the fast corner, on
global routes and then on extracted wires::

   0.1654    0.1207    0.0790    0.1702 ^ u_pad_ring_din/p2c (sg13g2_IOPadIn)
             0.5226    0.2049    0.3752 ^ hold7090/A (sg13g2_dlygate4sd3_1)
   0.0020    0.0207    0.3399    0.7151 ^ hold7090/X (sg13g2_dlygate4sd3_1)

   0.1097    0.1349    0.0790    0.1703 ^ u_pad_ring_din/p2c (sg13g2_IOPadIn)
             0.1229    0.0306    0.2008 ^ hold7090/A (sg13g2_dlygate4sd3_1)
   0.0019    0.0204    0.2687    0.4695 ^ hold7090/X (sg13g2_dlygate4sd3_1)

The wire took 0.17 ns less and its sharper edge another 0.07 ns off the
delay cell, so the slack went from +0.216 ns at global route to -0.021 ns
on the flow's extraction and -0.018 ns at sign-off. Sign-off's extraction
and the flow's agree to 3 ps here. On this run's global route, a detailed
route without antenna repair also put the run on Metal4, so the router's
own layer choice moves it.

The hold pass of the repair after routing adds 16 buffers and delay cells
and resizes 3 buffers on the extracted fast-corner wires::

   eco hold: before repair on extracted wires, setup WNS 2.219 TNS 0.000, hold WNS -0.022 TNS -0.050 (ns)
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco hold: after repair, new nets estimated, setup WNS 2.219 TNS 0.000, hold WNS 0.122 TNS 0.000 (ns)

At sign-off ``u_core.u_ring_link.idle_count[3]$_DFFE_PN0P_/D`` then has
+0.328 ns from ``RING_DIN``, and the worst hold end in the functional mode
is an SRAM BIST input at +0.122 ns.

Scan-out setup
--------------

Three chains end on a port's falling-edge ``first_half`` register, whose
scan-out wire runs about 2 mm to its output mux by the east pads. The flow
constraints time ``OUT_DATA`` only against the forwarded clock, so no
repair had seen these paths, and they were left on ``sg13g2_inv_1`` and
``sg13g2_mux2_1`` drivers. The path of signoff_1::

   4   26.5325    0.1847    0.4326   23.3330 ^ u_core.u_datapath.u_port_c.first_half[7]$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
   1  139.5146    0.7143    0.6546   23.9876 v rebuffer6167/Y (sg13g2_inv_1)
   1  165.8797    1.0903    1.2083   25.1959 ^ rebuffer6168/Y (sg13g2_inv_1)
   1   87.7490    0.5622    0.8821   26.0780 ^ scan_out_mux_11/X (sg13g2_mux2_1)
   2 5000.0000    2.0843    3.9189   29.9969 ^ u_pad_out_data_11/pad (sg13g2_IOPadOut16mA)

The two inverters and the mux between the register and the pad take 2.7 ns
there, and 1.3 ns after the repair below. Stronger drivers were chosen over
the other two ways out. Ending the chains on rising-edge registers puts a
rising-edge register behind a falling-edge one, which the scan shift test
rejects, and changes every such chain's latency. A later tester strobe
would move a tester assumption to cover a layout fault. The scan
pass of the repair after routing sizes up 14 cells on the four worst
scan-out paths (the four registers, their output muxes, and the buffers and
inverters between):

====================== =========== ===========
End                    signoff_1   route_2
====================== =========== ===========
``OUT_DATA[10]``       -0.045 ns   +1.157 ns
``OUT_DATA[11]``       -0.247 ns   +1.391 ns
``OUT_DATA[12]``       -0.201 ns   +1.305 ns
``OUT_DATA[6]``        +0.966 ns   +1.677 ns
====================== =========== ===========

A first version of the pass routed every net of a resized cell anew. The
long scan-out wires then moved beside a functional path from the crossbar
into a group tree, whose setup slack at the slow corner fell from +0.291 to +0.144 ns. The
pass now keeps those wires and lets the router mend them at the pins, and
the slack stayed at +0.291 ns. The router's wiring check found no fault
either way.

Stages
------

Modes func and scan at the slow and fast corners, one corner in each
session. The tree and global-route rows use the router's estimates, the
route row OpenROAD's extraction of the routed DEF before the repair, and
the final row that extraction of the final DEF. Both extracted rows scale
capacitance by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off does. The rows of route_1 used the nominal rules.

========= ========= ========= ========= ========= =========
Stage     Func slow Func slow Func fast Scan slow Scan fast
          setup     hold      hold      setup     hold
========= ========= ========= ========= ========= =========
cts       +0.435    +0.149    +0.147    -0.895    +0.147
grt       +0.499    +0.355    +0.147    +0.174    +0.147
route     +0.291    +0.057    -0.022    +0.038    +0.080
final     +0.291    +0.286    +0.122    +1.157    +0.122
========= ========= ========= ========= ========= =========

All figures are in ns, and TNS was 0 wherever the slack was positive. The
global router left 21 gcell edges over the adjusted capacity by 23 tracks,
none without a free track, and the detailed router ended with 0 violations
in the main route and in both repair passes. The design area went from
829,618 um2 after global route to 829,967 um2.

Checks on the final layout
--------------------------

============================== ===============================================
Check                          Result
============================== ===============================================
``tests/scan/run_shift.py``    PASS, 16 chains, on the final netlist and chain
                               list of this run
``make check-floorplan``       PASS
``make check-signal-layers``   PASS, 491,759 routed segments on Metal1 to
                               Metal5
flow-route-timing, four modes  every port-register spread within its limit,
                               no slew, capacitance or fanout violation off
                               the output pad pins
============================== ===============================================

Open and unchecked
------------------

- The five rows of the sign-off's pending list for these misses now fail
  for want of a miss and must be removed.
- Only slack, clocks and electrical were run at sign-off on this layout.
  DRC, LVS, antennas, gate simulation and equivalence of the final netlist
  were not, and the repair after routing changed 33 cells of it.
- Functional setup at the slow corner is 0.12 ns lower than in signoff_1
  (+0.291 against +0.409 ns, on another crossbar path). The clock tree and
  the repair after it differ between the two runs, and this was not
  traced further.
- The ``CLK`` port skew in the scan modes grew from 0.872 to 0.916 ns of
  1.2 ns. The farthest register is still one of the output link's rising
  half, whose balance chain now has one cell more, and it sits 0.045 ns
  later than in signoff_1.
- The chains still end on falling-edge registers. The last rising-edge
  register ahead of them passes its bit to the first falling-edge one in
  the same cycle, so its captured value is never shifted out, and a chain
  of ``n`` rising-edge and ``m`` falling-edge registers has a latency of
  ``n + m - 1`` cycles. A chain whose falling-edge registers come first
  would keep every captured bit, give the scan output a whole cycle and
  need no lockup latch. The shift test and the scan document forbid that
  order, so the change was not made.
- A rerun of the stock flow's route stage that leaves ``6_1_fill.odb``
  older than its inputs would make the stock flow copy ``5_route.odb`` over
  the repaired database. ``make gds`` checks for that and stops with a
  message.
- The typical corner is timed by sign-off only. The flow's own stage
  timing covers the slow and fast corners.

Second partial run
------------------

A second sign-off run on the same layout, with ``--only
routing,antenna,lvs,equiv,rtl,structure,crossings,gatesim,placement,macros,grid,power,ir``,
passed every item but one: structure, placement, antenna, grid, equiv,
crossings, macros, rtl, gatesim (18 of 18), power, ir and lvs (22 of 22)
pass, and routing fails only its top-layer item, which counts the bond-pad
ports on TopMetal2 (a ``tool:`` row). It gave 53.83 mW of power, against
28.76 mW in signoff_1 on the previous layout; the cause of the difference
was not looked into, and the grid's current check (grid_1) rests on
signoff_1's tables. DRC was not run on this layout.
