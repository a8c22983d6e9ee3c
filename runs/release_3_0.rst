Release 3.0: the timing margin, laid out again from the RTL
===========================================================

Release 3.0 closes every setup path with 0.832 ns, a tenth of the ``CLK``
period, in hand at the slow corner, on release 2.0's floorplan, pads, SRAM
sites and grid. Its measurement of release 2.0 and the fix plan are in
``margin_r2.rst``. Its figures come from run signoff_r3_2, ``make
signoff`` on a clean checkout of commit 3f698bb, whose layout equals
that of route_r3_4 and signoff_r3_1.

Runs
----

=============== ================================================================================
Run             What it did
=============== ================================================================================
margin_r2       release 2.0's endpoints under 0.832 ns by path group, on signoff_r2_1's reports
route_r3_1      the restructured RTL, capture registers beside the SRAMs, setup repaired to
                0.9 ns: +0.919 ns at global route, +0.622 ns routed (flow's extraction)
route_r3_2      the port pins' false path to ``CLK`` taken out of the flow's constraints: the
                repair buffered the port inputs in test mode and port hold fell to -0.079 ns
route_r3_3      the false path kept for the port receivers alone: routed +0.566 ns, the tree
                first stages behind two drive-1 cells on long wires
route_r3_4      the routed layout's functional repair at 0.95 ns in place of 0.5 ns: +0.956 ns
signoff_r3_1    sign-off of route_r3_4's timing, layout, logic and goals (8 jobs)
signoff_r3_2    ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout
signoff_r3_3    ``signoff run signoff/tcc.toml --release`` on the same layout
=============== ================================================================================

Before and after
----------------

Release 2.0's figures are those of signoff_r2_1, release 3.0's those of
signoff_r3_2. Power is at the peak workload, slow corner.

=================================== ================ ================
Figure                              Release 2.0      Release 3.0
=================================== ================ ================
Setup WNS, func and bist, slow      +0.145 ns        +0.956 ns
Setup WNS, func and bist, typical   +1.853 ns        +1.849 ns
Setup WNS, func and bist, fast      +2.263 ns        +2.253 ns
Setup WNS, scan and capture, slow   +3.365 ns        +3.200 ns
Setup TNS, every mode and corner    0                0
Endpoints under 0.832 ns            124 in func and  0
                                    124 in bist,
                                    slow corner
Hold WNS, func and bist, fast       +0.097 ns        +0.103 ns
Hold WNS, scan and capture, fast    +0.104 ns        +0.103 ns
Hold WNS, func and bist, slow       +0.289 ns        +0.234 ns
Gating checks, worst setup and hold +1.819, +0.264   +2.557, +0.299
                                    ns               ns
Recovery, worst, slow               +0.905 ns        +2.137 ns
Bounded crossings, worst, slow      +3.721 ns        +3.509 ns
Power, chip                         46.68 mW         46.91 mW
Power, pads                         21.10 mW         21.08 mW
Power, core                         25.58 mW         25.83 mW
Power, clock tree                   2.68 mW          2.87 mW
Power, registers                    5.23 mW          5.47 mW
Power, combinational logic          2.93 mW          2.76 mW
Power, SRAMs                        14.75 mW         14.73 mW
Cells at synthesis (logic)          20,756           20,872
Cells at synthesis (sign-off count) 22,962           22,982
Cell area, final                    446,794 um2      461,569 um2
Wire length                         1,746,551 um     1,871,703 um
Static drop at 1.25 x peak, VDD     2.665 mV         2.490 mV
Current, worst share of 70% limit   21.4% (VSS)      19.1% (VDD)
Latency on the bench                21.53 cycles     21.53 cycles
Latency at the pins, slow           187.48 ns        187.09 ns
DRC markers, sign-off's deck        0                0
LVS                                 clean            clean
Mutants caught, all and control     29 of 30, 17 of  30 of 30, 19 of
                                    20               20 (29 and 17
                                                     by the main
                                                     bench alone)
Coverage, lines and branches        98.8%, 98.3%     98.8%, 98.4%
=================================== ================ ================

Endpoints under 0.832 ns, by path group, in every mode and corner
(``make margin-report``):

=========================== ==================== ==================== ==================================
Group                       Release 2.0          Release 3.0          Worst path of release 3.0, slow
=========================== ==================== ==================== ==================================
Lane SRAM reads             99, worst +0.363     0, worst +0.956      ``u_lane_a`` macro to its
                                                                      ``cell_2[21]``
Crossbar and group trees    25, worst +0.145     0, worst +0.968      ``u_lane_b.cell_2[12]`` to
                                                                      ``u_tree[7].partial_sum[14]``
Alignment SRAM reads        0, worst +0.865      0, worst +2.355      macro to ``aligned_codes[16]``
Ranking                     0, worst +1.478      0, worst +1.073      crossbar to ``u_rank.pair_ahead``
Ports                       0, worst +1.157      0, worst +1.156      ``A_DATA[6]`` to a chain head
Top-two and encoder         0, worst +1.402      0, worst +1.461      tree sum to ``u_top2.pair_ahead``
Register bank, ring bridge  0, worst +1.858      0, worst +1.682      bridge command to reply
Recovery                    0, worst +0.905      0, worst +2.137      reset to ``u_mbist``
Memory BIST                 0, worst +1.452      0, worst +2.400      reply data to fail address
Clock-gate enables          0, worst +1.819      0, worst +2.557      ``run`` to a setting's gate
SRAM inputs                 0, worst +1.899      0, worst +2.680      frame phase to an address
Crossings                   0, worst +3.721      0, worst +3.509      ring bridge reply status
=========================== ==================== ==================== ==================================

Every worst slack is that of the functional mode at the slow corner, where
each group has its least; the ``bist`` mode gives the same figures, and the
scan and capture modes at 40 ns have +3.200 ns or more.

What each fix gained
--------------------

- Capture registers beside the SRAMs (``flow/capture_place.tcl``): the lane
  reads went from +0.363 to +0.956 ns. The read data now drives four
  registers within 24 um of the pin, so the max-capacitance buffer and its
  0.51 ns slew are gone.
- Cell 2 registered in its lane: the crossbar no longer takes a read
  straight from an SRAM across the elbow; the price is a longer wire from
  the lane register into the trees, which the repair absorbs.
- The tree's carry-save first stage and one presence bit a cell: the
  first stage lost its 8-bit add and its presence fan-out of 30; with the
  repair margin its worst path went from +0.145 to +0.968 ns.
- The alignment capture with no logic before it: +0.865 to +2.355 ns.
- Setup repaired to 0.9 ns in the flow and to 0.95 ns on the routed layout:
  route_r3_3 left the tree stages at +0.566 ns on the flow's extraction,
  since two drive-1 cells drove 95 and 115 fF into the registers after
  detailed routing; the routed repair resized or added 20 cells.

No cycle was added and no multicycle path was used, so the latency and the
gate phases are those of release 2.0.

The paths that set the margin now
---------------------------------

The worst setup path is a lane A read into its cell 2 register, +0.956 ns:
the macro's clock to output takes 6.79 ns of the cycle, as the plan
derived, so the lane reads can give little more without a faster SRAM or
an advanced SRAM clock. Next come the tree first stages from lane B's cell
2 register (+0.968 ns), whose wire crosses from the SRAM's edge into the
trees. Hold is least at the fast corner on the port inputs (+0.103 ns).

The clean sign-off
------------------

signoff_r3_2 ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
with an empty ``HOME`` on a clean checkout of commit 3f698bb and an empty
build folder: synthesis, the flow to the sealed GDS, the sign-off command
and every own check, in 87 minutes 28 seconds, while the CI run of the same
commit ran beside it. Its final DEF and netlist equal route_r3_4's byte for
byte, and its GDS differs only in the date stamps of its cells; its
figures equal signoff_r3_1's. It renewed ``runs/signoff.csv``. From its
log::

   OPEN  routing      4 of 5 items passed, 1432 s
   PASS  slack        84 of 84 items passed, 2819 s
   PASS  power        7 of 7 items passed, 3500 s
   PASS  gatesim      24 of 24 items passed, 3783 s
   PASS  mutants      2 of 2 items passed, 4335 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tcc (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in that checkout, which stands
apart from the locked files; the release run below compared it. Every own
check then passed: TopMetal2 spacing, signal layers and its case, the
shift test (16 chains of 187 and 188, 64 gates open) and its gate case,
the four-state test (64 gates watched) and its five planted cases, the
grid (2.490 mV, 19.1% of the limit) and its cases, the pinout, the timing
table's cases, the final netlist's equivalence, the clock gates (64, every
net below them at most 8 loads) and their case, the spare check and its
planted layouts, the latency at the pins (187.09 ns slow) and the SRAM
clock pins with their two cases.

The CI run (``.ci/run`` with an empty ``HOME``) on a clean clone of the same
commit passed in 21 minutes 54 seconds. Its mutant check caught 30 of 30
and 19 of 20 control mutants, release 2.0's gate mutants among them: 97 and
99 in the memory fault bench and 10 in the scan-enable bench.

``signoff run signoff/tcc.toml --release`` (run signoff_r3_3, 8 jobs,
about 70 minutes) on the same layout in the main checkout at commit
e30ef81, which carries the renewed ``runs/signoff.csv`` and the gate
checker's later version (commit e492a5c), ended SIGNOFF FAIL on the
routing check's top-layer item alone, which a release may not leave open.
The record check compared its 19 figures with signoff_r3_2's and passed,
the lock check compared the locked limits and bench and passed, and the
mutants passed the release bars on the main bench alone (29 of 30, 17 of
20)::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  routing      4 of 5 items passed, 2366 s
   PASS  gatesim      24 of 24 items passed, 3784 s
   PASS  mutants      2 of 2 items passed, 3948 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tcc (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

A second CI run, on a clean clone of commit 2bf883c beside the release run,
passed in 20 minutes 38 seconds with the same mutant result.

The hand-off views of route_r3_4's layout, which equals signoff_r3_2's,
were written and read back by ``make handoff-views handoff-check
handoff-check-cases``: HANDOFF CHECK PASS, and the four failing cases of
the Liberty check failed as they must.

What failed on the way
----------------------

- The port pins' false path to ``CLK`` in the flow's constraints also hid
  the scan inputs' wires into chain heads outside the port receivers,
  which the functional modes bound as crossings; route_r3_1 had +0.787 ns
  on one on the flow's extraction. Taking the false path out (route_r3_2)
  let the repair buffer the port inputs for test mode and broke port hold
  at the slow corner (-0.079 ns). The false path now holds for paths
  through the port receivers alone.
- The first clean ``make signoff`` and CI run, on commit 3deade2, failed
  sign-off's design check: the gate checker, bound into ``tcc_chip`` and
  every ``sg13g2_slgcp_1``, was in the main bench, which may not reach
  inside the design. Both runs were stopped, and the checker moved to the
  two extra benches (commit 3f698bb).


Unchecked or open
-----------------

- The ``routing`` check's top-layer item stays open as a ``tool:`` row: it
  counts the 68 bond-pad ports on TopMetal2 as signal nets (tried again in
  signoff_r3_1 and signoff_r3_2).
- Mutant 100 survives (``tb/pending``). The gate mutants are caught only by
  the extra benches, which a release does not count, since the main bench
  may not reach inside the chip.
- The decap cells give 0.913 nF (estimate) against the 3.35 nF that the
  decoupling document now derives for release 3.0's power.
- The forwarded clock's insertion is 6.79 to 7.52 ns at the slow corner
  and was not shortened.
- The kit's DRC script ran without its extra rules; the rest of the
  maximal deck and its antenna deck were not run (``kit_drc.rst``).
- The lane reads keep +0.956 ns, set by the macro's access time; no SRAM
  clock is advanced, so the margin cannot grow there without useful skew
  or a cycle.
