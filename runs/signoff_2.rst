Pad-link fingers and the second full sign-off run
=================================================

Run route_3 is ``make gds`` at commit 0a31c20, the flow of route_2 with the
supply pad links split into fingers. signoff_1 had found six links wider
than the 30 um that TopMetal1 and TopMetal2 may have without slits::

   fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00'
   fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00'

The links are drawn by the grid's post-hook, which picks the widest free
span in front of each pad. A span over 28 um is now cut into two or three
fingers with 5 um between them, so that the TM2.bR clearance holds between
the fingers too. Ten of the twelve links became two or three fingers, for
example u_pad_vdd_e2, 64.0 um in 3 x 18.00 um. The whole flow, from the
floorplan to the sealed GDS, took about 7 minutes on 4 threads.

Run signoff_2 is the full ``signoff run signoff/tcc.toml`` on that layout,
made from a clean worktree of commit 0a31c20 so that bench edits in the
working copy could not reach it. It took 46 minutes, nearly all of it in
the kit's DRC, which runs beside the other checks. The verdict was SIGNOFF FAIL, with DRC
the only failing check outside the pending list.

Results
-------

========== ======= ==========================================================
Check      Verdict Figures and misses
========== ======= ==========================================================
bench      pass    16 of 16; cycles_per_result 3, latency_cycles 19.6
coverage   pass    3 of 3
mutants    pass    27 of 30, and 17 of 20 in control logic
gatesim    pass    18 of 18, synthesised and final netlists
equiv, rtl pass    compared with SCAN_EN and TEST_MODE at 0
crossings  pass    13 of 13 items
slack      pass    84 of 84; setup +0.317 ns (func and bist, slow), hold
                   +0.123 ns (every mode, fast)
clocks     pass    clock-pin slew 54.2 ps at typical; port skew within limits
electrical pass    37 of 37
power      pass    53.82 mW at the slow corner over the saturated window, of
                   it 21.10 mW in the pads and 14.74 mW in the SRAMs
ir         pass    2.522 mV, 0.234% of 1.08 V
routing    open    0 router violations; top_layer counts 68 port pins on
                   TopMetal2 (``tool:`` row)
drc        fail    27 markers, all from the missing Activ and GatPoly fill;
                   the two slit rows had nothing left under them
lvs        pass    22 of 22
placement, pass    30,199 placed cells, 442,345 um2 of cells
macros,
grid,
antenna
record     open    no recorded figures yet
========== ======= ==========================================================

Some lines of the report::

   FAIL  drc          3 of 8 items passed, 2763 s
     fail pending/rule/Slt.c.TM1: nothing fails under the pending row tcc:drc:rule/Slt.c.TM1: remove the row
     fail pending/rule/Slt.c.TM2: nothing fails under the pending row tcc:drc:rule/Slt.c.TM2: remove the row
     fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
     fail rule/AFil.g2: 25 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
     fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
   SIGNOFF FAIL tcc (not signed off): 27 passed; failed: drc; open: routing, record

Timing by mode and corner
-------------------------

Worst slack in ns, from sign-off's extraction. The bist mode reads the same
as func, and capture the same as scan.

========= ========= ============= ============= ============= =============
Mode      Corner    Setup         Output setup  Hold          Output hold
========= ========= ============= ============= ============= =============
func      slow      +0.317        +3.123        +0.286        +0.603
func      typical   +1.771        +4.585        +0.233        +0.390
func      fast      +2.220        +5.397        +0.123        +0.234
scan      slow      +6.552        +1.161        +0.376        +5.283
scan      typical   +7.098        +4.503        +0.221        +3.230
scan      fast      +7.423        +6.171        +0.123        +2.230
========= ========= ============= ============= ============= =============

TNS is 0 in every mode and corner. The worst setup path runs from the
crossbar's group register to tree 1's sum register, as in route_2.

Power
-----

signoff_1 read 28.76 mW and the partial run on route_2 53.83 mW. The
difference is the window, not the layout. signoff_1 was made before the
configuration named the workload run with its seed and the window between
its ``workload_start_ns`` and ``workload_end_ns`` figures, so it averaged
the whole run of 1.315 ms, most of it table loading and idle frames
(``workload_ns`` 1,314,979 in its report). signoff_2 averaged the 37.4 us
of the saturated stream, as the configuration now asks. The SRAMs show it
most: 0.76 mW over the whole run and 14.74 mW over the window, near the
16.5 mW that the grid derivation estimated from their Liberty. The grid
figures were made again on signoff_2's tables (grid_2).

Project checks
--------------

``make signoff-own SIGNOFF_FULL=build/signoff/full3 GRID_MAPS=runs`` on the
same layout passed every check: TopMetal2 spacing on the sealed GDS (149
lines wider than 5 um, no marker), the routed signal layers (492,028
segments, all on Metal1 to Metal5), the scan shift through all 16 chains
of the final netlist (2,902 scan flops), the four-state reset simulation
of the final netlist, and the grid check of grid_2. Each one's planted
failing cases failed as expected.

Open after this run
-------------------

The Activ and GatPoly fill is the only DRC miss left. The mutant
survivors of this run were answered by bench changes made after it
(commit 1b1551d and later), which this run did not include.
