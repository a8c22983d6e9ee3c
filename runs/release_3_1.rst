Release 3.1: three RTL mends of release 3.0, laid out again
===========================================================

Release 3.1 mends three faults of release 3.0's RTL against the interface
document and is laid out again from its RTL. Its figures come from run
signoff_r31_2, ``make signoff`` on a clean checkout of commit a976ed5,
which ended SIGNOFF FAIL on the metal fill and the setup goal.

The faults
----------

- A port FIFO of 8 entries handed out the word written 8 crossings later
  when a pop found 8 words held. The synchronised write pointer lags the
  port's own by up to one port-clock period and the port can write again
  in the pop cycle, so the entry read had been, or was being, rewritten.
  The word was marked present with a tag right modulo 8, so nothing showed.
- A soft reset that started at the edge registering a pop's parity,
  underrun or overrun event cleared that event before the register bank
  counted it: one count, or an overrun's count and ``STATUS[13]``, was lost.
- ``RING_RST_N`` cleared the core half of the ring bridge at once, so the
  table SRAMs' BIST-port enables, the register writes, the clock-gate
  enables and the other strobes decoded from its state changed between
  ``CLK`` edges.

The mends
---------

=========== ================================== ===============================================
Commit      Change                             Why
=========== ================================== ===============================================
0c93768     16 FIFO entries, the overrun still Two writes beyond the synchronised pointer
            at more than 8 words seen          never reach the entry being read
0c93768     the receivers' event flops on the  a soft reset no longer clears an event before
            core reset                         it is counted
0c93768     the core half takes ``RING_RST_N`` strobes change only at ``CLK`` edges; a
            at ``CLK`` edges, two-cycle decode request captured as the ring half's fields
            wait                               clear is dropped by that reset before it acts
9a858cc     ``reset_sync_edge``: capture flops with ``CLK`` stopped through the pulse, the
            clear at once, two retiming flops  core half of 0c93768 was never reset
926cdec     ready flag cleared by the capture  with ``CLK`` stopped, the ring half answered a
            flops                              request from the stale acknowledge
9b2aa55     synchroniser stages named          scan leaves both first stages plain
            ``stage1`` and ``stage2``
f0acfd7     spare planner's binning at a bin   placement hung in the planner on the first
            edge                               layout (gds_r31_1)
a976ed5     core sized for the cells after the the core came out at 1,487 um and the placed
            scan swap                          cells filled 55.9% of the rows (CI on 9b2aa55)
=========== ================================== ===============================================

The bench
---------

``tb/tcc_reset_fifo_tb.sv`` has one run for each fault and one for a ring
reset with ``CLK`` stopped (``make reset-fifo``, in CI). On release 3.0's
RTL (commit 627c3c4) its first three runs fail and the fourth passes:

.. code-block:: text

   BENCH FAIL fifo_depth: port B pop took crossing 12225 where 12217, the oldest
     of the 8 words held, was expected, with no overrun
   BENCH FAIL soft_reset_count: PARITY_ERRORS_C reads 552 where 553 pops of port C
     had the parity case, soft reset in frame phase 0
   BENCH FAIL ring_reset_cut: table C SRAM pin A_BIST_MEN changed 7.182 ns after the
     CLK rising edge, between edges, with RING_RST_N cut 7.182 ns into the bridge's
     access state
   RESET FIFO PASS ring_reset_stopped: 18 trials with CLK held through RING_RST_N

Run alone, the soft reset run's other variants fail there too: ``UNDERRUNS_C
reads 331 where 332 pops`` and ``OVERRUNS_C reads 0 where 1 pops ...
STATUS[13] 0``. On the RTL of 0c93768, whose core half took ``RING_RST_N``
only as data at ``CLK`` edges, the first three runs pass and the fourth
fails:

.. code-block:: text

   BENCH FAIL ring_reset_stopped: table A word 0x1d1 reads ... 0x6b7e6240 after
     trial 1, where 0xb8147b56 was written by the last request answered, CLK
     restarted 146.9 ns after the stop bit of frame 0, held whole in the transmit
     register

On the released RTL all four pass (2 min 13 s), and the locked bench passes
all its runs.

Review
------

The first commit of the mends was reviewed by working its resets and
synchronisers cycle by cycle (design review findings 38 to 41). Findings 38
and 39 came from a ring reset with ``CLK`` stopped and led to 9a858cc and
926cdec. Finding 40, that no run of the locked bench fails with any mend
taken back, led to the bench above. Finding 41, that the timer leaves the
registers' clear arcs out, led to ``make reset-assert``.

Runs
----

=============== ================================================================================
Run             What it did
=============== ================================================================================
gds_r31_1       ``make gds`` of 0c93768: placement hung in the spare planner, which binned a
                gap that started on a 50 um bin edge a rounding step below it and never
                advanced; stopped, mended in f0acfd7
route_r31_1     ``make gds`` of 9a858cc: core 1,487 um, GRT overflow 0, routed with no
                violation; setup +0.959 ns and hold +0.106 ns on the flow's extraction
signoff_r31_1   sign-off of route_r31_1 (8 jobs): lock to crossings passed (13 crossing items);
                stopped once the core size changed
ci_r31_1        CI on 9b2aa55: the floorplan check failed, the placed cells filling 55.9% of
                the rows against 52%
place_r31_1     side build of the core sized for the scan flops: 1,547 um, 46.3% at the
                floorplan, 49.7% placed, setup +0.941 ns and hold +0.105 ns at placement
ci_r31_2        CI on a976ed5: passed in 27 min, with the clean sign-off beside it
signoff_r31_2   ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of
                a976ed5: SIGNOFF FAIL in 109 min; the project's own checks then ran on its
                build
drc_r31_3       ``signoff run --only drc`` on signoff_r31_2's layout sealed by 4f449b9's fill:
                DRC passed (3 of 3 items)
ci_r31_3        CI on e5fab89: passed in 27 min; mutants 30 of 30 and 18 of 20 with the
                receive FIFO bench among the extra benches
grt_r31_1       side build of a976ed5 with setup repaired to 1.2 ns in place of 0.9 ns before
                the route: +0.765 ns at global route against +0.983 ns for signoff_r31_2's
                flow (``make flow-grt-timing``), so the margin was left at 0.9 ns
=============== ================================================================================

Before and after
----------------

Release 3.0's figures are those of signoff_r3_2, release 3.1's those of
signoff_r31_2. Power is at the peak workload, slow corner.

=================================== ================ ================
Figure                              Release 3.0      Release 3.1
=================================== ================ ================
Setup WNS, func and bist, slow      +0.956 ns        +0.541 ns
Setup WNS, func and bist, typical   +1.849 ns        +1.808 ns
Setup WNS, func and bist, fast      +2.253 ns        +2.226 ns
Setup WNS, scan and capture, slow   +3.200 ns        +3.339 ns
Endpoints under 0.832 ns            0                3 in func and 3
                                                     in bist, slow
Hold WNS, every mode, fast          +0.103 ns        +0.081 ns
Power, chip                         46.91 mW         48.44 mW
Power, core                         25.83 mW         27.35 mW
Power, registers                    5.47 mW          6.18 mW
Power, clock tree                   2.87 mW          3.41 mW
Registers                           n/r              3,666
Cells at synthesis (logic)          20,872           23,885
Cells at synthesis (sign-off count) 22,982           26,414
Cell area, final                    461,569 um2      533,956 um2
Core                                1,470 um         1,547 um
Wire length                         1,871,703 um     2,077,348 um
Static drop at 1.25 x peak, worst   2.490 mV         2.639 mV
Current, worst share of 70% limit   19.1%            23.8%
Latency on the bench                21.53 cycles     21.53 cycles
Latency at the pins, slow           187.09 ns        188.20 ns
Drift allowance, slow               12.5 ns          11.4 ns
DRC markers, sign-off's deck        0                4 (MnFil.h), 0 after
                                                     the fill change
Mutants caught, all and control     30 of 30, 19 of  29 of 30, 18 of
                                    20               20; 30 of 30 with
                                                     the FIFO bench
                                                     (CI on e5fab89)
Coverage, lines and branches        98.8%, 98.4%     99.2%, 99.2%
Scan chains                         16 of 187 and    16 of 227 and
                                    188              228
=================================== ================ ================

The FIFOs' 624 added registers, ungated on their port clocks, and their
read multiplexers take most of the 1.53 mW, and the larger core most of
the longer wire.

What failed and why
-------------------

**Setup goal.** Three endpoints of ``u_tree[2]``'s first stage miss
0.832 ns at the slow corner, the worst +0.541 ns from lane C's
``cell_2[22]`` to ``partial_sum[6]``. The path ends in two drive-1
``o21ai`` cells into 96 and 89 fF (slews of 1.45 and 1.03 ns), a long
wire to a register placed away from its cone. The routed repair at
0.95 ns sized 18 cells to an estimated +0.867 ns, found +0.519 ns when it
timed the result in full, and took the repair back::

   [INFO RSZ-9930] The repair is taken back (WNS 0.519, TNS -0.6, area +0.0%):
   timed in full, it ended worse than it began.

The same layout has 871 pins over 0.9 ns of slew at the slow corner, the
worst of them (1.6 to 1.8 ns) at the first-stage registers of
``u_tree[2]`` and ``u_tree[0]``, so the cause is where those stages were
placed in the larger L, which a routed repair of a few cells does not
mend. The same paths read +0.983 ns at global route and lose about
0.45 ns in detailed routing; repairing to 1.2 ns before the route made
global route worse, not better (grt_r31_1). It stays open (``tb/pending``).

**Metal fill.** Sign-off's deck marks ``M2Fil.h`` and ``M4Fil.h`` in the
800 um windows at (400, 800) and (800, 400) um, which take in the elbow,
lane A, lanes B and C and part of the keep-out. Measured on the GDS
(SRAM metal included), Metal2 stood at 24.9% and 24.6% and Metal4 at 24.5%
and 24.9%. Commit 4f449b9 replaces the kit's fill in the keep-out, 49%,
with denser tiles, 61%, which takes those windows to 26.0% to 26.9%, and
sign-off's DRC check on the GDS that it seals passed (drc_r31_3)::

   PASS  drc          3 of 3 items passed, 1826 s

**Spare cells.** Two repair buffers added after the spare planner ran,
``rebuffer7410`` and ``rebuffer7411``, which drive the ``OUT_DATA[14]`` and
``OUT_DATA[15]`` pads from the scan output muxes, stand at about (1981,
1049) um just south of the keep-out, 204 to 226 um from the nearest
cluster of each kind, beyond the 150 um of the spare check. It stays open
(``tb/pending``).

Kit DRC
-------

Run kit_drc_r31 took signoff_r31_2's sealed GDS (sha256 ``3a195f8008db01ba``)
through the kit's main deck without its extra rules and its density deck,
as ``kit_drc.rst`` gives, in 47 minutes. Beside the four MnFil.h markers
above, it found only what it found on release 3.0: Pad.fR on Metal2 to
TopMetal2 (1,008 markers where the bond pads abut their pads) and
metal1_pin_Offgrid (3,072 inside the SRAMs). The GDS that commit 4f449b9
writes, with the denser keep-out fill, went through the deck's ``metaln``,
``metalnfiller`` and ``metalslits`` tables and its density deck, with no
marker::

   KLayout DRC Check Passed: No DRC violations detected in the layout.

What was not run
----------------

The hand-off views were not written for release 3.1, the kit's maximal
and antenna decks were not run, the decoupling need was not restated, and
no full sign-off has run on the refilled GDS (its DRC check alone has).

The setup goal, the spare reach and the fill on the released GDS are
mended by release 3.1's second layout (``release_3_1_layout.rst``).
