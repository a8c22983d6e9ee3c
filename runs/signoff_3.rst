Front-end fill and the third full sign-off run
==============================================

signoff_2 left 27 DRC markers, all for density on the two front-end
layers::

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/AFil.g2: 25 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
   fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'

The kit's filler draws Activ and GatPoly fill too, but on this die its
front-end step had not ended after half an hour, so the seal-and-fill
script had run it with that step left out. The script now draws its own
front-end fill between the seal ring and the kit's metal fill. One tile, a
3.6 um Activ square under a 4.1 x 2.8 um GatPoly bar, is stepped on a 5 um
grid over the free area inside the seal ring. The free area leaves out
every cell's outline and every drawn front-end shape, each grown by the
spacing that the kit's AFil and GFil rules ask of fill (1.1 um, and
1.5 um to the thick-gate marker), and keeps 4.9 um inside the EdgeSeal
ring. The empty keep-out of the core gets the same plain tiles, since
density fill is all that may go there. The step took 4 s.

========================= ============ ============ ==========
Layer                     Global       Worst 800 um Rule
                                       window
========================= ============ ============ ==========
Activ, before             under 35%    under 25%    AFil.g, g2
Activ, after              41.5%        36.6%        35%, 25%
GatPoly, after            21.5%        16.5%        15%
========================= ============ ============ ==========

The densities after the change are the script's own report on the sealed
GDS; the kit's deck judged them in the run below.

Run signoff_3 is the full ``signoff run signoff/tcc.toml -j 8 --record``
on ``make gds`` at commit ae00f12, made in a clean worktree of that commit.
The layout is route_3's (its final DEF is identical), with the new fill in
the GDS. It took 43 minutes, nearly all in the kit's DRC.

Results
-------

DRC found no marker in 863 rules with density. Every other check passed as
in signoff_2, with the bench of commit ee922d6: bench 18 of 18 with eleven
runs, gatesim 22 of 22 on the synthesised and final netlists from four
start states each, mutants 30 of 30 and 18 of 20 in control logic. The
verdict was SIGNOFF FAIL only because four pending rows had nothing left
under them::

   FAIL  drc          3 of 6 items passed, 2550 s
     fail pending/rule/AFil.g: nothing fails under the pending row tcc:drc:rule/AFil.g: remove the row
     fail pending/rule/AFil.g2: nothing fails under the pending row tcc:drc:rule/AFil.g2: remove the row
     fail pending/rule/GFil.g: nothing fails under the pending row tcc:drc:rule/GFil.g: remove the row
   FAIL  record       0 of 1 items passed, 0 s
     fail pending/*: nothing fails under the pending row tcc:record: remove the row
     note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tcc (not signed off): 27 passed; failed: drc, record; open: routing

The run wrote its figures into ``runs/signoff.csv`` and the four rows were
removed. What stays open is the top-layer item of the routing check, which
counts the 68 bond-pad ports on TopMetal2 (a ``tool:`` row).

========================= ================ ================
Item                      signoff_2        signoff_3
========================= ================ ================
DRC markers               27               0
Setup, func, slow         +0.317 ns        +0.317 ns
Hold, every mode, fast    +0.123 ns        +0.123 ns
Power                     53.82 mW         53.82 mW
IR drop, VDD              2.522 mV         2.522 mV
Mutants, all and control  27/30, 17/20     30/30, 18/20
Bench runs                9                11
========================= ================ ================

Run signoff_4
-------------

Run signoff_4 is the same full run, without ``--record``, at commit 88c00b1,
which removed the four rows and committed the recorded figures; the layout
and GDS were those of signoff_3. It took 50 minutes and ended::

   PASS  drc          3 of 3 items passed, 2842 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tcc (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every figure that it compared lay within 2% of ``runs/signoff.csv``. The
one open item is the top-layer ``tool:`` row.

Project checks
--------------

``make signoff-own SIGNOFF_FULL=build/signoff/full4`` on this layout and
GDS passed: TopMetal2 spacing on the sealed and filled GDS, the routed
signal layers, the scan shift through all 16 chains of the final netlist,
the four-state reset simulation of the final netlist, and the grid check on
signoff_3's tables, which gave the same drop and loads as grid_2 (3.153 mV
on VDD at 1.25 times the peak). Each check's planted cases failed as
expected.

Not checked
-----------

A separate run of the kit's own DRC script (``run_drc.py --mp=4
--density_thr=1``) on a GDS of the same fill step over route_2's layout
took 2 h 8 min and passed every fill and density rule. Besides the slit
markers of that older layout, it reported rules that sign-off's deck does
not count: the recommended pad rules Pad.fR (1,008, as many as sign-off reports and
leaves uncounted where a bond pad meets its I/O cell), Pad.d1R (196)
and Pad.kR (576), and metal1_pin_Offgrid (3,072). The same counts of
Pad.fR and metal1_pin_Offgrid were seen without the fill. These markers
were not analysed further.

The kit's stricter antenna deck, which the sign-off notes suggest for
hardened blocks, was not run, since the chip has none. The SRAMs' power
and the drop inside them rest on their slow-corner Liberty and are
estimates.
