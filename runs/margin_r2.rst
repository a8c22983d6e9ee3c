Margin of release 2.0 (run margin_r2)
=====================================

Release 3.0 asks for 0.832 ns of setup slack, a tenth of the ``CLK``
period, on every path in every mode and corner. This record measures
release 2.0's routed layout against that margin and gives the fix plan
that followed.

What was run
------------

``make gds`` on release 2.0's commit (703a494) rebuilt the layout of
signoff_r2_1, and its timing repeated that run's. ``make margin-report
SIGNOFF_FULL=build/signoff/full MARGIN_RUN=signoff_r2_1`` then read the
slack of every endpoint that signoff_r2_1 kept for each of the 12 sessions
(four modes, three corners), sorted every setup-type endpoint (setup,
recovery, output setup, the gating checks and the bounded crossings) under
0.832 ns into its path group, and timed the worst path of each group again
in OpenROAD on the run's layout and parasitics to split it into its parts.
Both retimed paths agreed with sign-off's slack within 1 ps. Hold was not
part of this measurement.

Endpoints under the margin
--------------------------

======= =============== ========= ================ ==============
Mode    Corner          Endpoints Worst setup (ns) Under 0.832 ns
======= =============== ========= ================ ==============
func    slow            8,655     +0.145           124
func    typical         8,655     +1.853           0
func    fast            8,655     +2.263           0
bist    slow            8,655     +0.145           124
bist    typical, fast   8,655     +1.853, +2.263   0
scan    every corner    8,647     +3.365 or more   0
capture every corner    8,647     +3.365 or more   0
======= =============== ========= ================ ==============

Every endpoint under the margin lies at the slow corner of ``func`` and
``bist``, which time the core alike, in two groups. No recovery check,
gating check, bounded crossing, port, ranking, top-two or encoder path,
register bank, ring bridge or memory BIST path is under 0.832 ns. The
nearest above it are the alignment SRAM reads (+0.865 ns, into a tag
register through the present bit's mask) and the reset's recovery into a
tree register (+0.905 ns).

=========================== ========= ============ =============================================
Group                       Endpoints Worst (ns)   Worst path
=========================== ========= ============ =============================================
Lane SRAM reads             99        +0.363       ``u_lane_c.u_sram.u_macro/A_DOUT[27]`` to
                                                   ``u_lane_c.sram_dout[27]``
Crossbar and group trees    25        +0.145       ``u_crossbar.port_present[1]`` to
                                                   ``u_tree[9].u_group_tree.high_sum[8]``
=========================== ========= ============ =============================================

Of the lane reads, 32 endpoints are lane C's BIST read capture
(+0.363 ns), 46 its cell 0 and cell 1 registers (+0.610 ns), 19 the
crossbar registers that took lane C's cell 2 straight from the SRAM
(+0.735 ns), and 2 lane A's (+0.811 ns). The 25 tree endpoints are all
first-stage registers.

The parts of each worst path, in ns (skew is the capture clock less the
launch clock, with the reconvergence credit):

=========================== ====== ======= ===== ====== ===== ===== ====== ===========
Group                       Launch Capture CRPR  Skew   Cell  Wire  Setup  Slack
=========================== ====== ======= ===== ====== ===== ===== ====== ===========
Lane SRAM reads             2.275  2.155   0.154 +0.034 7.214 0.045 0.478  +0.363
Crossbar and group trees    2.562  2.058   0.154 -0.350 6.960 0.063 0.549  +0.145
=========================== ====== ======= ===== ====== ===== ===== ====== ===========

Diagnosis
---------

Lane reads. The SRAM's clock to output is 6.759 ns of the 7.214 ns of
cells. Each bit of lane C's output drives four registers (BIST capture,
cell 0, cell 1 and the crossbar's cell 2), which placement had spread out,
so the pin drives a buffer into 158 fF. The buffer's 0.51 ns output slew
costs 0.46 ns of delay and raises the capture register's setup to
0.48 ns. Lane C's clock also reaches the macro 0.12 ns after it reaches
the capture registers.

Group trees. The first stage runs from the crossbar's port presence bit
through about twenty cells. Several are of drive 1 on long wires (a
``nand3b_1`` with a 0.84 ns slew, an ``a22oi_1`` into 63 fF with a 0.93 ns
slew), so the last wire alone costs 1.08 ns and the register's setup
0.55 ns. Each presence bit fans out to 30 member decodes. The crossbar's
clock gate and its subtree put the launch 0.50 ns after the capture. The
flow repairs setup only to 0 ns, and this path had +0.145 ns, so nothing
upsized it.

Fix plan
--------

The fixes follow the plan's order; an added cycle and multicycle paths
were kept in reserve and were not needed (run route_r3_1 and its sign-off).

=========================== ============================================================================
Group                       Fix
=========================== ============================================================================
Lane SRAM reads             Placement: every register that an SRAM output drives is placed in the rows
                            next to that SRAM, near its pin, after global placement. Cell 2 gets a
                            register of its own in the lane, beside the SRAM, in phase 0, in place of
                            the crossbar's, so no read leaves the SRAM's side unregistered. No SRAM
                            clock is advanced.
Alignment SRAM reads        RTL, no cycle: the tag, present and flagged bits are registered as read and
                            masked after the register, so no logic sits between the SRAM and its
                            capture register.
Crossbar and group trees    Sizing: the flow repairs setup to a 0.9 ns margin at every stage.
                            RTL, no cycle: the first stage keeps the sum in carry-save form and the
                            second stage makes the one carry-propagate add; the crossbar keeps one
                            presence bit for each cell, so each drives 10 decodes instead of 30.
Every other group           Sizing at the same 0.9 ns margin.
=========================== ============================================================================
