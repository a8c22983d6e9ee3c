Release 1.1
===========

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a clean checkout of
commit bb047d5 with an empty build folder. It rebuilt release 1.0 from
synthesis to the sealed GDS and signed it off (run signoff_8), ran the
project's checks on it, then made the group threshold ECO on that database,
signed it off with ``signoff/tcc_eco.toml`` (run signoff_eco_1) and ran the
same checks on the ECO. The make run ended with exit 0 after about two
hours, DRC taking 47 and 49 minutes of the two sign-off runs.

Verdicts
--------

signoff_8, release 1.0: SIGNOFF OPEN, 28 checks passed, the routing check's
top-layer item open as the ``tool:`` row. Every figure equals signoff_6's
and signoff_7's (setup +0.514 ns, hold +0.123 ns, 53.81 mW, 2.501 mV), and
its rows of ``runs/signoff.csv`` did not change.

signoff_eco_1, release 1.1: SIGNOFF OPEN, 29 checks passed, and the only
open item is the same top-layer item (``tcc_eco:routing:top_layer``, a
``tool:`` row). From its report::

   PASS  frozen       5 of 5 items passed, 131 s
   PASS  slack        84 of 84 items passed, 795 s
   PASS  equiv        6 of 6 items passed, 799 s
   PASS  bench        19 of 19 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 1723 s
   PASS  mutants      2 of 2 items passed, 1908 s
   PASS  drc          3 of 3 items passed, 2911 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tcc_eco (not signed off): 29 passed; open: routing

The project's checks on the ECO all passed: the scan shift through the 16
chains of 182 and 183 registers, the four-state reset simulation and its
planted cases, the equivalence check of the ECO's final netlist with the
patched RTL (EQUIVALENT, exit 0), TopMetal2 spacing, signal layers, the
grid (3.183 and 3.154 mV at 1.25 times the peak, at most 24.3% of the 70%
limit, a VSS pin of a cell), the pinout against the ECO's DEF and the
timing table's cases. The same equivalence job against release 1.0's RTL
gave no verdict (exit 2) on a trial layout of the same edit (run eco_7).

Before and after
----------------

============================== ==================== ====================
Figure                         Release 1.0          Release 1.1
                               (signoff_8)          (signoff_eco_1)
============================== ==================== ====================
Setup, func and bist, slow     +0.514 ns            +0.205 ns
Setup, func and bist, typical  +1.586 ns            +1.587 ns
Setup, func and bist, fast     +2.086 ns            +2.086 ns
Setup, scan and capture, slow  +3.328 ns            +3.322 ns
Setup, scan and capture, typ.  +5.986 ns            +5.982 ns
Setup, scan and capture, fast  +7.248 ns            +7.246 ns
Hold, func and bist, slow      +0.229 ns            +0.229 ns
Hold, func and bist, typical   +0.247 ns            +0.223 ns
Hold, func and bist, fast      +0.141 ns            +0.126 ns
Hold, scan and capture, slow   +0.391 ns            +0.367 ns
Hold, scan and capture, typ.   +0.235 ns            +0.220 ns
Hold, scan and capture, fast   +0.123 ns            +0.123 ns
TNS, every mode and corner     0.000                0.000
Cells added                    n/a                  354 (estimate 280,
                                                    350 for the speed
                                                    build)
Cells removed                  n/a                  0
Cells resized                  n/a                  0 (estimate 20)
Cells moved                    n/a                  0 (estimate 0)
Nets routed again              n/a                  673 (estimate 570)
Placed cells, fill aside       29,637               29,991
Cell area                      438,818 um2          443,307 um2
Synthesis cells                24,724               25,015
Global-route overflow          0 (route_5)          not run; the edit
                                                    routes incrementally
Router violations              0                    0
DRC markers, sign-off's deck   0                    0
Power at the peak workload     53.81 mW             54.17 mW
Static drop, VDD, at the peak  2.501 mV             2.546 mV
Drop at 1.25 x peak, VDD, VSS  3.126, 3.115 mV      3.183, 3.154 mV
Current, share of 70% limit    24.0%                24.3%
Mutants, all and control       30 of 30, 19 of 20   30 of 30, 19 of 20
Throughput, latency bound      3.000, 21.53 cycles  3.000, 21.53 cycles
============================== ==================== ====================

The nets routed again are 354 new nets, 176 old nets whose pins changed and
143 old nets that the router moved to reach the new cells' pins (counted
from the two DEFs). Cells resized counts old cells only; the repair passes
sized two new cells. The worst setup slack fell from +0.514 to +0.205 ns on
the reply register, whose next value now passes the ECO's read-path gate.

Worst paths through the new logic
---------------------------------

Timed on sign-off's layout and slow-corner SPEF of signoff_eco_1 with
OpenSTA, the functional constraints, propagated clocks and 5% derating:

================================================= ========= ================================
Path                                              Slack     Through
================================================= ========= ================================
``run`` to ``reply_data[19]``, setup, slow        +0.205 ns the read path's AND-OR gate
``group_threshold[12]`` to ``word_flipped[23]``,  +1.448 ns the compare and the gating
setup, slow
into ``group_threshold[5]``, hold, fast           +0.328 ns the hold mux
scan link into ``group_threshold[17]``, hold,     +0.224 ns a new scan link
fast
================================================= ========= ================================

The first path ends in the read path's gate ``eco_threshold_447``, which
legalisation placed away from its inputs because the rows around the reply
register are full, and the ECO's functional pass mended it from +0.070 to
this figure by sizing new cells. The threshold's 23 wires run about 1.1 mm
unbuffered from the register to the compares; the compare path keeps
1.45 ns.

What the ECO touched
--------------------

.. image:: tcc_eco_changes.png
   :width: 480
   :alt: core of release 1.1 with the cells that the ECO added in red

The picture shows the core (1,470 um square, the keep-out blank at the top
right) from the two final DEFs, with the 354 added cells in red, enlarged
to be seen (``make eco-images``). They sit in two groups, beside the reply
register at the west end of the South strip and beside the top-two
registers at its east end, with the compares spread between them, and a
few in the West strip beside the old registers that they read.


The edit touched, beyond the new cells and their nets: one parent net of
the core clock tree, which takes the three new leaf buffers (3 sinks before,
6 after); the reset and scan-enable nets of the reply register, on which the
repair buffered the new flops' loads (41 buffers in 32 nets for 12 fanout,
5 capacitance and 3 slew misses); the scan links ahead of the 16 registers
before which the new flops were inserted; and 143 untouched neighbour nets
whose wires the router moved. The repair passes added 4 hold buffers and
sized 2 new cells. Every release 1.0 cell is under dont_touch in the ECO's
database, and none moved or changed size.

Release bars
------------

``signoff run signoff/tcc_eco.toml --release -j 6`` on the same build,
after the make run, as it stands::

   FAIL  routing      4 of 5 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1666 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2134 s
           note: survivor 90 (control): ... u_lane_a.bist_read stuck at 1 ...
           note: survivor 94 (control): ... 'element == 3'd5' stuck at 0, in the logic of u_core.u_mbist.read_enable
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tcc_eco (not signed off): 30 passed; failed: routing

A release allows no open item, so the ``tool:`` row of the top-layer item
fails it, as it failed release 1.0's (``runs/release_1.rst``). Every other
check passed. At a release the mutant check counts the design's own bench
alone, so the control mutants caught fall from 19 to 18 of 20: mutant 94 is
caught only by the memory fault bench, which is an extra bench, and
mutant 90, lane A's capture condition of BIST-port reads, survives as in
release 1.0, where no pin was found that shows it (``tb/README.rst``). The record check found the 19 figures
within 2% of ``runs/signoff.csv``. Sign-off's DRC left out the kit's extra
rules at this release run, which the make run's sign-off had included
(0 markers there).

Hand-off views
--------------

``make eco-handoff`` on the same checkout wrote the views of release 1.1
into ``build/eco/handoff`` and read them back: HANDOFF CHECK PASS, and the
four planted bad models failed the Liberty check. Each Liberty corner was
written in a session with only that corner's libraries, and the fast model
gives the fast delays (``CLK`` to ``OUT_DATA[0]`` rising 3.61 to 4.77 ns
over its table, against 8.72 to 11.22 ns in the slow model). The resolved
SDC of each mode times as its source: the functional mode at +0.205 ns
setup and +0.229 ns hold at the slow corner and +2.086 and +0.126 ns at
the fast one, on OpenROAD's SPEF.
