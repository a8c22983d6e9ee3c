Release 1.3: the lost-crossing flag by metal alone
===================================================

Release 1.3 adds ``STATUS[13]`` (lost crossing) and reads 0x7CC002 in
``ID[31:8]``, made by metal alone on release 1.2's routed database with its
spare cells (``doc/metal_eco.rst``). The dev runs below were made on the
release 1.2 database of the clean build of commit 89e908a (run
signoff_spare_2); the figures of the release are those of the clean run at
the end.

Dev edits
---------

metal_dev_1 ran the plan, the estimate and the edit as the plan first stood:
38 pin edits, 32 nets with changed pins, routed in about a minute with no
violation left and no antenna violation. Its equivalence check of the final
netlist against the twice-patched RTL gave no verdict::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   diagnosis: suspect: spare_c38_buf_0 (sg13g2_buf_4) net eco_lost_scan_out, should be the golden's u_core.u_reg_bank.group_threshold[20]

The plan had put the flag into the scan link by moving the input of the
link's buffer ``load_slew7776`` to the flag. That buffer also drives
functional loads of ``group_threshold[20]``, so the flag had replaced
threshold bit 20 in the output stage. The plan now moves the later
register's ``SCD`` pin alone and feeds the flag from the link's net; the
edit after that (metal_dev_2) was proved equivalent (exit 0).

metal_dev_2 was signed off with ``signoff/tcc_metal.toml``. Every layout
check passed: frozen (12 items: ports, pins, pin order, outline, placement,
base layers, the four grid layers and the clock tree with the flag's
flip-flop excepted), goals (no cell added, removed, resized or moved, 32
nets routed again against the goal of 57), routing apart from the
top-layer item, antenna, DRC, LVS, electrical, slack, power and drop. The
bench failed, because the patch then carried the RTL alone and the bench
still expected ``ID`` 0x7CC001 (the second review's finding 27); the patch
now carries the model and bench. Setup at the slow corner was +0.181 ns
against release 1.2's +0.199 ns, on the same path (``run`` to
``reply_data[19]``). Stage by stage, the path differs from release 1.2's
only in the load of two nets that none of the edit's nets is part of::

   rebuffer6079/Y (sg13g2_inv_1)   135.05 fF, 0.7200 ns   ->   136.40 fF, 0.7259 ns
   _26735_/Y (sg13g2_o21ai_1)       92.99 fF, 0.8343 ns   ->    93.84 fF, 0.8403 ns

The new wires of the read path run beside these two nets (the read select
and the reply's next value of bit 19), and their coupling adds 1.35 fF and
0.85 fF. With the slew that follows, the path loses 19 ps. No repair was
made, since the slack stays positive and a repair would need a new cell.

The mask comparison of metal_dev_2 against release 1.2
(``scripts/check_mask_xor.py``) passed: no base layer and none of TopVia1,
TopMetal1, TopVia2 and TopMetal2 changed. The plan's estimate left the new
nets on Metal2 and Metal3, but the router took the 1.4 mm scan link and the
re-routed link net to Metal4 and Metal5, so those layers came out above it.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
087e942 with an empty build folder built the four releases and signed them
off side by side, three jobs each:

=============== ========================== ======================== =========================
Run             Configuration              Verdict                  Open
=============== ========================== ======================== =========================
signoff_11      ``signoff/tcc.toml``       SIGNOFF OPEN, 28 passed  routing top layer (tool:)
signoff_eco_4   ``signoff/tcc_eco.toml``   SIGNOFF OPEN, 29 passed  routing top layer (tool:)
signoff_spare_3 ``signoff/tcc_spare.toml`` SIGNOFF OPEN, 29 passed  routing top layer (tool:)
signoff_metal_1 ``signoff/tcc_metal.toml`` SIGNOFF OPEN, 29 passed  routing top layer (tool:)
=============== ========================== ======================== =========================

The first clean start (commit 78d93fc) stopped at once, on release 1.2's
chain list, which has no make rule; the second (f7813a8) stopped 20
minutes in, where the estimate's extraction of release 1.2 called the
spare route-timing target from inside make and rebuilt release 1.1's edit
in a second make with release 1.2's result folder leaking into it. Both
were mended before the third start (087e942). That run's make then
stopped in release 1.2's own spare check::

   spare check: FAIL pending: pending row spare_coverage_after_use_buf names no check of this script; remove it

The four rows of release 1.3's coverage after use name checks that the
spare check makes only with a used list. The check now leaves them aside
in a run without one (commit d1a8a20), and the planted used layout of
release 1.2 takes the pending file without them (f93ef07); release 1.2's
own checks were then run again in the same build (``make
signoff-spare-own``) and all passed or stood open on their rows. Release
1.3's sign-off and its own checks had gone on in the same make and were
not affected. The make ran 2 hours 51 minutes (17:34 to 20:25) and ended with
exit 2, from the spare check's stop.

Every figure of releases 1.0 to 1.2 equals the previous clean run's
(signoff_10, signoff_eco_3, signoff_spare_2), and so do the mutant
counts: 30 of 30 drawn and 19 of 20 control mutants at every release. The
difference is in who catches mutant 94 (``element == 3'd5`` stuck at 0 in
``read_enable``): in the earlier runs only the extra fault bench did,
which a release does not count (18 of 20 at the release bars); now the
main bench's bist run catches it at every release, through the March
monitor in the SRAM models (``mutants.csv``: ``94,control,caught,
"test=bist,seed=1"``). Mutant 90 (lane A's ``bist_read`` stuck at 1) still
survives. Release 1.3's own coverage is 99.13% of lines and
98.78% of branches.

Release 1.3 against its plan
----------------------------

================================ ================================ ==============================
Item                             Plan (before the edit)           Result (signoff_metal_1)
================================ ================================ ==============================
Spare cells used                 10 in clusters 38, 42, 43, 57:   the same 10, and the tie cell
                                 flop 1, nand 4, nor 2, mux 2,    ``spare_c42_tie_3``; spare
                                 buf 1, and one tie cell          check OPEN on its rows
Cells added, removed, resized,   0                                0, 0, 0, 0 (goals)
moved
Nets with changed pins           32                               32
Nets routed again                about 57 (goal)                  32
Join slack, bit 13 / 9 / 8       +1.097 / +1.622 / +1.856 ns      worst setup of the chip
                                 expected at the joins            +0.181 ns on ``run`` to
                                                                  ``reply_data[19]``, no path
                                                                  through a join worse
Scan link                        chain 13, 182 to 183             chain 13 at 183; shift test
                                                                  PASS, 16 chains
Masks                            base and grid layers unchanged   MASK XOR PASS: every base layer
                                                                  and the four grid layers equal
================================ ================================ ==============================

Changed area of the metal layers, the plan's estimate against the mask
comparison of the sealed and filled GDS (``make metal-mask-xor``):

======== ============== ============== ============== ==============
Layer    Wires, plan    Wires, XOR     Fill, plan     Fill, XOR
======== ============== ============== ============== ==============
Metal1   0              0.000          0              0.000
Via1     12.0           0.984
Metal2   403.9          163.676        403.9          10.000
Via2     9.5            5.221
Metal3   614.3          292.700        614.3          70.000
Via3     2.0            2.744
Metal4   223.4          462.704        223.4          477.000
Via4     2.2            4.007
Metal5   648.6          1,027.050      648.6          1,432.000
======== ============== ============== ============== ==============

All areas in um2. The check compared every layer and datatype of the two
GDS files flat, over 200 um tiles, in 94 s: every base layer, TopVia1,
TopMetal1, TopVia2 and TopMetal2 (fill and text included) are equal, so
MASK XOR PASS. Metal1 did not change at all. Metal2 and Metal3 came out
under the plan, and Via3 to Metal5 over it (reported, not failed), because
the router took the long scan link from the flag to chain 13's next
register, 1.4 mm away, and the re-routed link net ``net7620`` onto Metal4
and Metal5, where the plan had put the new nets on Metal2 and Metal3. The
metal fill of those layers was drawn again around the new wires. Its
planted GDS (a moved cell, a changed Activ fill tile, a cut TopMetal2
shape, a moved TopMetal2 text, an unknown layer, a bad estimate, a broken
and a missing file) all failed, and a metal-only wire passed
(``make metal-mask-xor-cases``, nine cases: MASK XOR CASES PASS).

Before and after
----------------

Release 1.2 (signoff_spare_3) against release 1.3 (signoff_metal_1), worst
slack in ns, TNS 0.000 everywhere in both:

======= ======= =============== =============== ============== ==============
Mode    Corner  Setup 1.2       Setup 1.3       Hold 1.2       Hold 1.3
======= ======= =============== =============== ============== ==============
func    slow    +0.199          +0.181          +0.229         +0.229
func    typical +1.587          +1.587          +0.223         +0.223
func    fast    +2.086          +2.086          +0.126         +0.126
bist    slow    +0.199          +0.181          +0.229         +0.229
bist    typical +1.587          +1.587          +0.223         +0.223
bist    fast    +2.086          +2.086          +0.126         +0.126
scan    slow    +3.322          +3.322          +0.367         +0.367
scan    typical +5.982          +5.982          +0.220         +0.220
scan    fast    +7.246          +7.246          +0.124         +0.124
capture slow    +3.322          +3.322          +0.367         +0.367
capture typical +5.982          +5.982          +0.220         +0.220
capture fast    +7.246          +7.246          +0.124         +0.124
======= ======= =============== =============== ============== ==============

=============================== ================ ================
Figure                          Release 1.2      Release 1.3
=============================== ================ ================
DRC markers, sign-off's deck    0                0
LVS                             clean            clean
Power at the peak workload      54.176 mW        54.182 mW
Static drop on VDD at the peak  2.894 mV         2.894 mV
Clock-pin slew at typical       54.8 ps          55.6 ps
Wire length                     1,956,971 um     1,960,712 um
Cell area                       460,997 um2      460,997 um2
=============================== ================ ================

The setup loss of 19 ps is explained above (metal_dev_2, the same figure).
Hold needed no fix: the flag's paths had at least +0.279 ns in the
estimate, and no hold figure moved by more than 1 ps. The worst clock-pin
slew is now the flag's flip-flop, the eighth sink of its leaf. The power
rises by 6 uW, from the new and re-routed nets on the workload.

``runs/tcc_metal_changes.png`` (``make metal-images``) shows the part of
the L that the edit reaches: the used spares in red, the spares left in
pink, and the wires of the 32 changed nets by layer (Metal2 blue, Metal3
green, Metal4 magenta, Metal5 brown). The long Metal4 and Metal5 route to
the south east is the flag's scan link, and the long route along the
channel the re-routed link net ``net7620``.

Hand-off views and latency
--------------------------

``make metal-handoff`` in the same build wrote release 1.3's views into
``build/metal/handoff`` and read them back: HANDOFF CHECK PASS, and its
planted Liberty cases failed as they must. ``make latency-ns`` on
signoff_metal_1 gave 186.62 ns at most at the slow corner and 181.57 ns at
least at the fast one (``doc/timing.rst``), and ``make timing-doc``
regenerated the timing document from that run.

Release bars
------------

``signoff run signoff/tcc_metal.toml --release`` on the same build (six
jobs) ended in SIGNOFF FAIL with 30 checks passed and one failed: the
routing check's top-layer item, the ``tool:`` row that a release may not
hold open::

   FAIL  routing      4 of 5 items passed, 2376 s
           fail top_layer: 68 nets above Metal5: A_CLK on TopMetal2 at 105.000 1331.000 um, ...
   PASS  mutants      2 of 2 items passed, 4173 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tcc_metal (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

At the release bars the mutant check counts the design's own bench alone,
and it caught 19 of 20 control mutants (mutant 90 survives), where release
1.1 and 1.2 caught 18; the record of signoff_metal_1 held within its
tolerance on all 19 figures, and the goals on all 8.
