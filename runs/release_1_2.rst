Release 1.2: spare and decap cells
==================================

Release 1.2 adds 65 spare clusters and the decap cells to release 1.1's
routed database (``doc/spare_cells.rst``, ``doc/decoupling.rst``). This
record holds the dev edits that decided the edit script, the failed starts
of ``make signoff``, and the clean runs that signed the three releases off.

Dev edits
---------

The dev edits ran ``make spare-gds`` on release 1.1's final database of the
clean build of commit bb047d5 (the layout of run signoff_eco_1).

The first plan piled each cluster's cells on its place and let the
legaliser spread them. Flip-flops found no gap nearby and moved up to
83 um (``DPL-9537``), and ``filler_placement`` with decap cells alone
stopped at a gap of three sites (``DPL-0002``). The plan now legalises every
new cell itself and leaves the gaps under four sites to the fill cells.

The tie nets' routing went through three attempts (``tools/README.rst``):
signal layers of Metal1 and Metal2 for the detailed route made the router
route all 24,435 nets anew with a million violations; guides held to
Metal1 and Metal2 with the layers set back left 323 of 325 tie nets on
Metal3 or above (run spare_dev_1); with each tie cell beside the spares it
ties and the slow corner loaded, 313 (run spare_dev_2). That stands open as
``spare_tie_net_layers``.

spare_dev_1 was signed off in full on a copy of the configuration that
names the dev layout (32 min at ``-j 8``):

=============================== ===================================================
Item                            spare_dev_1
=============================== ===================================================
Verdict                         SIGNOFF FAIL: 28 passed; frozen, routing, record
frozen                          ``clock_tree`` and ``logic``: 130 changes, the
                                spare flip-flops (added); now excepted by name
routing                         the top-layer item of the bond-pad ports, a
                                ``tool:`` row as for releases 1.0 and 1.1
record                          no row for the dev configuration
cells added, resized, moved     1,170 (845 spare, 325 tie), 0, 0
nets routed again               578 (325 tie nets and 253 old nets moved)
Setup, functional, slow         +0.181 ns (release 1.1 +0.205 ns)
Hold, fast                      +0.124 ns
DRC, LVS, gatesim, equiv        0 markers, 22/22, 24/24, 6/6
=============================== ===================================================

The lost 24 ps are on release 1.1's worst path, ``run`` to
``reply_data[19]``: the net of ``rebuffer6079`` (an ``sg13g2_inv_1``) went
from 134.2 to 137.9 fF, one of the neighbour nets that the router moved
while it ran without timing. With the slow corner and the functional
constraints loaded in the edit (spare_dev_2), OpenROAD's extraction gave
+0.199 ns against +0.181 ns for spare_dev_1 and +0.205 ns for release 1.1,
so the edit now routes with timing.

Failed starts of make signoff
-----------------------------

Two clean runs of ``make signoff`` stopped before the sign-offs of releases
1.1 and 1.2:

* commit 6abff87: the spare stamp named release 1.1's chain list as a
  prerequisite, for which make has no rule (it comes with release 1.1's
  edited database). Fixed in 02b3d61.
* commit 02b3d61: under ``make -j 3`` the stock flow took the final report
  and the GDS merge of release 1.2 side by side, and the merge found no
  final DEF. Every call of the stock flow and every own-check round now
  runs with ``-j 1`` (c014d7d, a1afd2d).
* commit a1afd2d (runs signoff_9, signoff_eco_2 and signoff_spare_1, 68
  min): every sign-off and the own checks of releases 1.0 and 1.1 ran, and
  release 1.2's own checks stopped at the scan shift test, which found its
  130 spare flip-flops in no chain. The test now takes flops named as
  spares out of the chain checks and requires each to sit in no chain with
  every input tied low (b72bf50, with a failing case), and the rest of
  release 1.2's own checks ran in the same build with ``make
  signoff-spare-own`` at commit 89e908a. The figures below are of this run.

The run that the README gives, commit 89e908a (runs signoff_10,
signoff_eco_3 and signoff_spare_2): ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3`` on a clean checkout with an empty
build folder ended with exit 0 in 85 min 20 s, beside the release bars of
signoff_spare_1 and a CI run. Every figure of its three reports equals
the first run's, and every own check of the three releases passed, the
spare check as SPARE CHECK OPEN on its pending row.

Verdicts
--------

=================== ================================ =================================
Configuration       Run                              Verdict
=================== ================================ =================================
release 1.0         signoff_9 (``tcc.toml``)         SIGNOFF OPEN, 28 passed, open:
                                                     routing (``tool:`` row)
release 1.1         signoff_eco_2 (``tcc_eco.toml``) SIGNOFF OPEN, 29 passed, open:
                                                     routing (``tool:`` row)
release 1.2         signoff_spare_1                  SIGNOFF OPEN, 29 passed, open:
                    (``tcc_spare.toml``)             routing (``tool:`` row)
=================== ================================ =================================

Release 1.2's sign-off, in its own words::

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 130 changes
           note: logic: frozen.except allows 130 changes
   PASS  drc          3 of 3 items passed, 2509 s
   PASS  lvs          22 of 22 items passed
   PASS  goals        7 of 7 items passed
   FAIL  routing      4 of 5 items passed
           fail top_layer: 68 nets above Metal5: A_CLK on TopMetal2 at 105.000 1331.000 um, ...
   SIGNOFF OPEN tcc_spare (not signed off): 29 passed; open: routing

Releases 1.0 and 1.1 gave the same figures as signoff_8 and signoff_eco_1.

Before and after
----------------

Slack in ns, release 1.1 (signoff_eco_2) against release 1.2
(signoff_spare_1). Every slack is positive, so TNS is 0.000 everywhere.

=============== ============== ================= =================
Mode            Corner         Setup             Hold
=============== ============== ================= =================
func, bist      slow           +0.205 / +0.199   +0.229 / +0.229
func, bist      typical        +1.587 / +1.587   +0.223 / +0.223
func, bist      fast           +2.086 / +2.086   +0.126 / +0.126
scan, capture   slow           +3.322 / +3.322   +0.367 / +0.367
scan, capture   typical        +5.982 / +5.982   +0.220 / +0.220
scan, capture   fast           +7.246 / +7.246   +0.123 / +0.124
=============== ============== ================= =================

================================== =================== ===================
Figure                             Release 1.1         Release 1.2
================================== =================== ===================
Cells added (sign-off's count)     354                 1,170: 845 spare,
                                                       325 tie
Decap cells added (spare check)    0                   28,911: 24,176
                                                       ``decap_8``, 4,735
                                                       ``decap_4``
Cells moved, resized, removed      0, 0, 0             0, 0, 0
Nets routed again                  673                 580: 325 tie nets,
                                                       255 old nets moved
DRC markers, sign-off's deck       0                   0
Power at the peak workload         54.166 mW           54.176 mW
Leakage, slow corner               30.1 uW             36.0 uW
Static drop at the peak, VDD       2.546 mV            2.894 mV
Cell area (sign-off)               443,307 um2         460,997 um2
Standard cells in the rows         53.2%               55.3%, 96.2% with
                                                       the decap cells
Flow's utilization of the core     38%                 39%
Wire length                        1,949,423 um        1,956,971 um
================================== =================== ===================

The cells added, moved and resized and the nets routed again are within
the goals of ``signoff/tcc_spare.toml`` (1,200, 0, 0 and 650), and against
the estimate stated before the first edit (about 1,180 cells, 29,000 decap
cells and 550 nets). The rows' area is 833,944 um2. The drop rose by
0.35 mV at the same power, and the largest current share on a Metal1 cell
pin from 24.3% to 28.5% of the limit. The decap cells' supply pins are
part of the grid that sign-off solves (155,211 Metal1 cell-pin segments on
VSS against 15,631 in release 1.1); the cause of the rise was not analysed
further. The worst drop is on a fill cell of the row at y = 1013 um. The
setup loss of 6 ps is on release 1.1's worst path, ``run`` to
``reply_data[19]``.

Own checks
----------

=========================================== ===========================================
Check                                       Release 1.2
=========================================== ===========================================
Spare check (``make check-spares``)         SPARE CHECK OPEN: 65 clusters of 13, 325
                                            tie cells, 2,210 inputs tied within their
                                            cluster, 845 outputs open, no spare pin on
                                            3,705 scan or 847 clock nets, coverage
                                            141.4 to 149.0 um for each kind; tie-net
                                            layers open (12 of 325 on Metal1 and
                                            Metal2 only)
Spare check's planted layouts               12 of 12 failed as expected
Scan shift, 16 chains                       PASS: 2,925 registers in 16 chains of 182 and
                                            183, the 130 spare flops out of the chains
                                            with every input tied low
Four-state reset simulation                 XPROP PASS, and the three planted netlists
                                            fail
Equivalence with the patched RTL            EQUIVALENT (exit 0)
TopMetal2 spacing, signal layers, grid      all PASS; drop at 1.25 x peak 3.618 mV on
                                            VDD and 3.146 mV on VSS (16.7% and 14.6%
                                            of 21.6 mV), largest current share 28.5%
                                            of the 70% limit (VSS, a Metal1 cell pin)
current and drop at 1.25 x peak, pinout,
timing-table cases
=========================================== ===========================================

Layout
------

``runs/tcc_spare_cells.png`` marks the spare cells red, the tie cells
orange and the decap cells green over release 1.2's core (2 um a pixel);
no old cell moved. ``runs/tcc_spare_route.png`` is the routed chip.

Hand-off views and release bars
-------------------------------

``make spare-handoff`` in the build of signoff_spare_1 wrote release 1.2's
views into ``build/spare/handoff`` (sealed GDS, LEF, netlist, OpenROAD's
SPEF and a Liberty model at the slow and fast corners, each corner in a
session of its own, and the resolved SDC of each mode) and read them back:
HANDOFF CHECK PASS, and the Liberty check failed on each planted copy. It
took 3.6 min.

``signoff run signoff/tcc_spare.toml --release -j 4`` on the same build
(52 min)::

   FAIL  routing      4 of 5 items passed
           fail top_layer: 68 nets above Metal5: A_CLK on TopMetal2 at 105.000 1331.000 um, ...
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): ... u_lane_a.bist_read stuck at 1 ...
           note: survivor 94 (control): ... 'element == 3'd5' stuck at 0 ...
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL tcc_spare (not signed off): 30 passed; failed: routing

A release allows no open item, so the ``tool:`` row fails it, as it did
release 1.0 and release 1.1. The record (19 figures within 2% of
``runs/signoff.csv``) and the goals pass. The control mutants are 18 of 20
by the project's own bench at a release, as for release 1.1: 94 is caught
by the memory fault bench, which is an extra bench, and 90 by none. Its
DRC left out the kit's extra rules at release, which the full run
included (0 markers).
