Release 2.0: clock gating, laid out again from the RTL
======================================================

Release 2.0 folds release 1.1's and 1.3's RTL changes into the sources,
gates the clocks of 61 register groups and lays the chip out again from
its RTL on release 1.3's floorplan, pads, SRAM sites and grid, with the
spare clusters and decap cells now placed by the flow. Its figures come
from run signoff_r2_1, a full sign-off of the layout that ``make gds``
built from commit 4bdc798 (run route_r2_1); later commits changed no input
of that layout. Run signoff_r2_2 repeated the whole of ``make signoff`` on
a clean checkout, below.

Runs
----

=============== ================================================================================
Run             What it did
=============== ================================================================================
bench_1         sign-off's bench on the folded RTL before the gates: 12 runs pass, 43 s of runs,
                1,105 s with the build
activity_1      load conditions on release 1.3's RTL (``make power-activity``), the power plan
activity_2      the same on the gated RTL with each gate's enable as the load, ``--strict``: the
                same shares, and no register changed with its gate shut
mutcov_1        mutants and coverage on the gated RTL: 29 of 30 and 17 of 20 caught, 98.8% lines
                and 98.3% branches
spare_dev_3     the gated netlist with and without the flow's spare and decap hooks, before the
                tie nets were held to Metal2 (*Spare and decap cells*)
route_r2_1      ``make gds`` of commit 4bdc798: the gated netlist with spares, decap cells and
                the tie nets on Metal2, sealed and filled
signoff_r2_1    full sign-off of route_r2_1's layout with 8 jobs, 80 minutes
signoff_r2_2    ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout
=============== ================================================================================

Before and after
----------------

Release 1.3's figures are those of signoff_metal_1, release 2.0's those of
signoff_r2_1. Power is at the peak workload, slow corner; release 1.3's
split is release 1.1's (signoff_eco_1), whose total it matches within
0.02 mW.

=================================== ================ ================
Figure                              Release 1.3      Release 2.0
=================================== ================ ================
Power, chip                         54.18 mW         46.68 mW
Power, pads                         21.09 mW         21.10 mW
Power, core                         33.09 mW         25.58 mW
Power, clock tree                   4.22 mW          2.68 mW
Power, registers                    10.41 mW         5.23 mW
Power, combinational logic          3.68 mW          2.93 mW
Power, SRAMs                        14.76 mW         14.75 mW
Setup WNS, func and bist, slow      +0.181 ns        +0.145 ns
Setup WNS, func and bist, typical   +1.587 ns        +1.853 ns
Setup WNS, func and bist, fast      +2.086 ns        +2.263 ns
Setup WNS, scan and capture, slow   +3.322 ns        +3.365 ns
Hold WNS, func and bist, fast       +0.126 ns        +0.097 ns
Hold WNS, scan and capture, fast    +0.124 ns        +0.104 ns
Hold WNS, func and bist, slow       +0.229 ns        +0.289 ns
TNS, every mode and corner          0                0
Gating checks, worst setup and hold none             +1.819 ns, +0.264 ns
Cells at synthesis (logic)          22,961           20,756
Cells at synthesis (sign-off count) 24,898           22,962
Cell area, final                    460,997 um2      446,794 um2
Wire length                         1,960,710 um     1,746,551 um
Static drop at 1.25 x peak, VDD     3.618 mV         2.665 mV
Current, worst share of 70% limit   28.5%            21.4% (VSS)
DRC markers, sign-off's deck        0                0
LVS                                 clean            clean
=================================== ================ ================

The gates took the hold multiplexers off 1,993 registers, so synthesis
gives 2,205 fewer logic cells, and the routed wire is 214 mm shorter. The
worst functional setup path is now a group
tree's stage-1 register (``u_tree[9].high_sum[8]``), 36 ps short of release
1.3's worst, which was the ring bridge's reply register. The hold at the
fast corner is 29 ps lower, on the ring link's idle counter (+0.097 ns),
above the 0.08 ns margin of the hold repair after routing.

The power fell by 7.50 mW, 2.9 mW more than the power document's estimate:
the estimate held each register's data still, but release 1.3's registers
also switched their data in the phases in which nobody read them. The
groups' own figures are in *Power and clock gating*, and
``runs/tcc_gates.png`` shows the gates (black) and each gate's registers
in a colour of its own.

What failed on the way
----------------------

- The first stitch of the gated netlist stopped with FLW-930: the stitcher
  traced a gated register's clock through every input of the gate and took
  the frame counter, which decodes the enable, for the flop that makes its
  clock. It now follows a gate's clock pin alone (commit aeae4ea).
- The first decap hook passed the fill cells to the filler command in a
  form it refused (STA-0565); the hook was rewritten before any committed
  run.
- CI failed three times on a clean clone: the early sign-off asked for the
  placed DEF before a parallel make had placed the chip, the placed check
  took the 98 spare flip-flops (clock tied low) for unclocked registers,
  and the floorplan check counted them against the chain cover. Each check
  now counts the spare flops apart and still fails on any other.
- The shift test counted the 61 gates' test pins as scan flops (2,987 of
  2,926) and failed; it now counts them apart, and a netlist with one
  gate's test pin on a tie net fails it.
- The gate script crashed in OpenROAD when it read arrivals from an
  extracted layout before timing it; it now times the layout first.
- signoff_r2_1 ended SIGNOFF FAIL on its ``record`` check alone, because
  runs/signoff.csv held release 1.0's figures (power 53.81 mW, setup
  +0.514 ns, 24,724 cells, 1.81 m of wire). signoff_r2_2 renews the file.

The clean sign-off
------------------

signoff_r2_2 ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
with an empty ``HOME`` on a clean checkout of commit e6db927 and an empty
build folder: synthesis, the flow to the sealed GDS, the sign-off command
and every own check, in 99 minutes 27 seconds. Its final DEF equals
route_r2_1's byte for byte, and its figures equal signoff_r2_1's but for
the simulator's time. It renewed ``runs/signoff.csv``. From its log::

   OPEN  routing      4 of 5 items passed, 1667 s
   PASS  slack        84 of 84 items passed, 1873 s
   PASS  power        7 of 7 items passed, 4511 s
   PASS  gatesim      24 of 24 items passed, 4888 s
   PASS  mutants      2 of 2 items passed, 5049 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv
   SIGNOFF OPEN tcc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every own check then passed: TopMetal2 spacing, signal layers and its
case, the shift test (16 chains) and its gate case, the four-state test
(61 gates watched) and its five planted cases, the grid (2.665 mV, 21.4% of
the limit) and its cases, the pinout, the timing table's cases, the final
netlist's equivalence, the clock gates and their case, the spare check and
its 29 planted layouts, and the latency at the pins (187.48 ns slow).

``signoff run signoff/tcc.toml --release`` on the same layout (6 jobs, 90
minutes, beside signoff_r2_2) ended SIGNOFF FAIL on two items, as it
stands: the routing check's top-layer item, which a release may not leave
open, and the ``record`` check, which it ran against release 1.0's figures
before signoff_r2_2 renewed them. It was not run again with the renewed
file::

   FAIL  routing      4 of 5 items passed, 4517 s
   FAIL  record       14 of 19 items passed, 0 s
   SIGNOFF FAIL tcc (not signed off): 28 passed; failed: routing, record; not applicable: frozen, rebuilt, levels, faults

Unchecked or open
-----------------

- The ``routing`` check's top-layer item stays open as a ``tool:`` row: it
  counts the 68 bond-pad ports on TopMetal2 as signal nets.
- Three mutants survive (tb/pending), and the mutant proof for the two
  stage-2 enables stuck at 1, whose extra loads take the value already
  held, did not finish on the full chip.
- The decap cells give 0.945 nF (estimate) against the 4.06 nF that the
  decoupling document derived for release 1.3, as before.
- The forwarded clock's insertion grew to 7.06 to 7.82 ns at the slow
  corner and was not shortened (*Timing*).
