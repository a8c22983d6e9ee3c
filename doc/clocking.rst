Trigger concentrator clock tree
===============================

The chip has five clock pins and one generated clock. ``CLK`` clocks the
core. Each front-end port clock and ``RING_CLK`` reaches its registers
through a clock mux that passes ``CLK`` instead while ``TEST_MODE`` is 1, so
in test mode every register runs on ``CLK``. ``OUT_CLK`` is ``CLK`` divided
by three in ``u_core.u_datapath.u_out_clock``, also behind a test mux, and is
forwarded to the ``OUT_CLK`` pin with the output data.

============ ========== ===================================================== ================================
Clock        Period     Root of its tree                                      Registers on port paths
============ ========== ===================================================== ================================
``CLK``      8.3167 ns  ``u_pad_clk/p2c``                                     none in the functional modes
``A_CLK``    24.9501 ns ``u_core.u_clock_a.u_cell/X``                         221 (``A_DATA``)
``B_CLK``    24.9501 ns ``u_core.u_clock_b.u_cell/X``                         221 (``B_DATA``)
``C_CLK``    24.9501 ns ``u_core.u_clock_c.u_cell/X``                         221 (``C_DATA``)
``RING_CLK`` 100 ns     ``u_core.u_clock_ring.u_cell/X``                      10 (``RING_DIN``, ``RING_DOUT``)
``OUT_CLK``  24.9501 ns ``u_core.u_datapath.u_out_clock.u_test_mux.u_cell/X`` 32 (``OUT_DATA``)
============ ========== ===================================================== ================================

Building the tree
-----------------

The tree is built after placement by the flow's clock tree step
(``make cts``). The library's fanout limit of 8 holds on clock nets too, so
leaf clusters have at most 8 sinks and the tree's buffers stand at most
160 um apart where the rows allow it. The flow constraints leave
``TEST_MODE`` free, so each mux passes both of its clocks. The tree builder
therefore builds one tree from the ``CLK`` pad, with a subtree below each
mux output, and balances the subtrees against the core's registers. The
divider's registers are leaves of the ``CLK`` tree, and the ``OUT_CLK``
subtree starts at its test mux.

After the tree, the hook ``flow/cts_repair.tcl`` reads the flow constraints
again, so that the port budgets are timed against the built tree, and then
repairs setup and hold at the slow and the fast corner. The hold margin is
0.15 ns, because the SRAM inputs need margin at the fast corner. A path
whose wire the detailed router makes faster than its global route can still
miss hold on the extracted layout, and the repair after routing mends it.

Clock gates
-----------

Release 3.1 clocks 2,062 of the core's registers through 64 clock gates,
the kit's ``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``. The power
document lists the groups and their enables. Each gate is a cell of the
``CLK`` tree: the tree builder drives its clock pin from the tree above and
builds a subtree of its own below its output, to the fanout limit of 8, and
balances the gated leaves against the free-running ones. Before the tree
the gate's output drives its registers directly, so the placer puts the
gate among them. The gate's test enable hangs on the ``SCAN_EN`` tree, so
that every gate is open in scan shift.

The gate sees its clock earlier than its registers by the insertion of its
subtree, so the setup of its enable has that much less time than a register
would. The enables decode registers of the same clock (the frame phase, the
register bank's write, the BIST engine's state), and the gating checks of
the Liberty cell are timed in every mode at every corner with no exception;
the timing document lists them.

``make check-clock-gates`` walks ``CLK`` from its pad through the tree and
each gate on the final layout, holds every net below a gate to 8 loads, and
reports each gate's registers, their spread and arrivals, and the skew over
all registers of ``CLK``. ``make check-clock-gates-case`` runs it with a
limit of 4 loads, which must fail. On run signoff_r31_4's slow-corner
extraction, in the functional mode:

================================== ==========================================
Figure                             Slow corner, signoff_r31_4
================================== ==========================================
Gates, registers below them        64, 2,062
Nets below a gate                  at most 8 loads each
Clock arrival at the gates         1.295 to 2.053 ns
Insertion below a gate             0.328 to 1.185 ns, to its first register
Skew within one gate's registers   at most 0.418 ns (alignment B's staging)
Farthest register from its gate    941 um (tree 2's second stage), median
                                   313 um
Free-running registers             121, arrival 2.243 to 2.456 ns, mean 2.399
Gated registers                    2,062, arrival 2.325 to 2.752 ns, mean
                                   2.427
All registers of ``CLK``           2,183, skew 0.510 ns
================================== ==========================================

The mean arrivals of the gated and the free-running registers lie 0.028 ns
apart, so the tree balances them together. The skew over all registers is
0.510 ns, against 0.488 ns in release 3.0 (signoff_r3_2) and 0.301 ns in
release 2.0 (signoff_r2_1), and alignment B's staging sets its late end:
that gate's registers stand up to 921 um from it, and the latest of them,
at 2.752 ns, is the latest of all. The next latest gated register
arrives at 2.621 ns.

SRAM clocks
-----------

Each SRAM has a functional clock pin ``A_CLK`` and a BIST clock pin
``A_BIST_CLK``. The RTL drives both from ``CLK``, and after the tree is
built the flow puts ``A_BIST_CLK`` on ``A_CLK``'s leaf net wherever the
tree builder split them (``flow/sram_clock.tcl``). This matters because
the Liberty times ``A_DOUT`` from ``A_CLK`` alone and gives ``A_BIST_CLK``
input checks only, so a skew between the two pins would credit the BIST
and read-back reads with time that they do not have. No SRAM clock is
advanced on purpose. The macro's clock pin is an ungated sink of the
``CLK`` tree, and its capture registers sit below the lane's or the
alignment buffer's clock gates, so the macro is clocked somewhat before
them. That advance is measured, and sign-off times it as it stands in every
mode at every corner; no ideal latency is set anywhere.

``make sram-skew`` reads both pins' arrival and the clock arrival of every
register that captures the SRAM's read data, on a sign-off run's extracted
wires, in ``func`` and ``bist`` at the slow, typical and fast corners. It
fails when the two pins are on different nets or arrive more than 1 ps
apart, or when a read bit reaches no capture register, and ``make
sram-skew-cases`` shows it fail on a layout with one ``A_BIST_CLK`` moved
to another leaf and on one with its wire made resistive. On release 3.1's
layout (run signoff_r31_4), both modes alike:

The last three columns give how far the macro's clock leads its capture
registers' clocks, from the nearest register to the farthest, in ns. The
pins' distance is the largest of the three corners.

========= ============= ========== ========= ============= ============= =============
SRAM      Leaf net      Pins apart Capture   Lead, slow    Lead, typical Lead, fast
                        (ps)       registers
========= ============= ========== ========= ============= ============= =============
align A   leaf 35       0.17       58        0.317 - 0.368 0.199 - 0.232 0.130 - 0.156
align B   leaf 37       0.18       58        0.208 - 0.318 0.122 - 0.199 0.072 - 0.131
align C   leaf 36       0.17       58        0.356 - 0.425 0.242 - 0.282 0.174 - 0.196
lane A    leaf 34       0.18       101       0.283 - 0.307 0.175 - 0.192 0.113 - 0.131
lane B    leaf 24       0.18       101       0.424 - 0.483 0.262 - 0.303 0.172 - 0.203
lane C    leaf 33       0.18       101       0.394 - 0.451 0.246 - 0.277 0.157 - 0.182
========= ============= ========== ========= ============= ============= =============

The flow joined no pin in this run, since the tree had already put both
pins of every SRAM on one leaf. At the slow corner lane B's lead is the
longest, 0.483 ns. The SRAM's address and data inputs have a negative
setup and a positive hold, so the advance costs them nothing. The control
inputs (``A_MEN``, ``A_WEN``, ``A_REN`` and their BIST versions) keep at
least 2.189 ns of setup slack at the slow corner with it, in ``func`` and
``bist`` alike (alignment C's ``A_WEN``), well above the setup goal of
0.832 ns.

Port registers on both edges
----------------------------

The input pads switch far more slowly falling than rising at the slow
corner. At ``A_CLK`` the pad takes 0.74 ns for a falling edge and 0.14 ns
for a rising one. Each front-end port captures its first half-word on the
falling edge of the port clock (``first_half``) and the second on the
rising edge, straight into the FIFO storage, so the two sets of port
registers see their clock 0.6 ns apart at the slow corner even on a
balanced tree. The output link has the same pattern, since the falling
edge of ``OUT_CLK`` comes from the falling edge of ``CLK`` through the
divider.

The sign-off limit for the registers on port paths is 2% of the period or
300 ps from their mean, at every corner. The tree builder balances one edge
only, so the repair hook puts delay cells in front of the rising-edge port
registers, one chain on each leaf net that feeds them, before timing repair.
The leaf net counts are those of run route_2.

============================================== ============================================ =========
Registers                                      Cells in front, in order                     Leaf nets
============================================== ============================================ =========
``u_core.u_datapath.u_port_a.u_fifo.storage*`` ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_4``   30
``u_core.u_datapath.u_port_b.u_fifo.storage*`` ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_4``   29
``u_core.u_datapath.u_port_c.u_fifo.storage*`` ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_4``   30
``u_core.u_datapath.u_output.rise_half*``      ``sg13g2_dlygate4sd3_1``,                    3
                                               ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_4``
============================================== ============================================ =========

The last cell of each chain drives the registers of a whole leaf, up to
eight clock pins, so it is a buffer of the size that the tree uses at its
leaves. The clock-pin slew at the typical corner must stay within the
specification's 150 ps. With ``sg13g2_buf_1`` last in the port chains and a
delay cell last in the output chain, the slew there reached 166 ps in run
signoff_1. The slower delay cell in front of the port chains' buffer keeps
their delay about as it was.

The storage registers also capture from the FIFO's own write pointer, which
stays on the undelayed leaves, so these paths gain setup and lose hold. The
hold repair after the tree pads them.

Latency of the port registers
-----------------------------

The table gives the clock latency of the registers on port paths in run
route_2, from ``make flow-route-timing`` on the final layout in the
functional mode, with wires extracted by OpenROAD from the layout's DEF.
The spread is the largest distance of one register's latency from the mean
of its clock's port registers.

============ =============== ================ =============== ================ ==========
Clock        Slow range (ns) Slow spread (ns) Fast range (ns) Fast spread (ns) Limit (ns)
============ =============== ================ =============== ================ ==========
``A_CLK``    1.50 to 1.77    0.22             0.63 to 0.74    0.09             0.50
``B_CLK``    1.52 to 1.83    0.26             0.63 to 0.75    0.10             0.50
``C_CLK``    1.48 to 1.78    0.23             0.63 to 0.74    0.09             0.50
``RING_CLK`` 1.50 to 1.52    0.01             0.63 to 0.64    0.01             2.00
``OUT_CLK``  4.64 to 4.70    0.03             1.92 to 1.98    0.03             0.50
============ =============== ================ =============== ================ ==========

The forwarded clock at the ``OUT_CLK`` pin follows the same divider as the
output registers, and the output budget is met at both corners.

Repair after routing
--------------------

The detailed router chooses a wire's layers by its timing and may leave the
layers of its global route. The ``RING_DIN`` pad net, 1.2 mm from the pad to
the first hold delay cell, has its long run on Metal2 in the global route,
where the estimate gives it about 0.2 ns of wire delay and a slow edge into
the delay cell. The router lays that run on Metal4, where the extracted
wire takes 0.03 ns, so on the layout of run signoff_1 those paths lost
0.24 ns of hold slack between global route and the extracted layout. The
scan outputs, in turn, are timed only in the test modes, since the flow
constraints time ``OUT_DATA`` against the forwarded clock, and their long
wires to the east pads can be left on small drivers. Functional paths are
repaired before routing on estimated wires only, and on the extracted
layout a long path of the crossbar can come out up to 0.3 ns slower.

``make gds`` therefore repairs the routed layout once more, through
``make flow-eco``, in three passes on OpenROAD's extraction of the routed DEF.
Each pass reads one corner, as sign-off does, with the nominal rules'
capacitance times 1.12 at the slow corner and 0.88 at the fast one, which
are sign-off's corners.

====== ============ ====== ====== =======
Pass   Constraints  Corner Repair Margin
====== ============ ====== ====== =======
scan   scan mode    slow   setup  1.0 ns
func   functional   slow   setup  0.5 ns
hold   functional   fast   hold   0.08 ns
====== ============ ====== ====== =======

The passes read the same extraction rules and corner scaling as sign-off,
so the hold margin can be small, and the repair aims past it. In run
route_2 the scan outputs ended with 1.16 ns of setup slack and the
functional mode with 0.12 ns of hold slack at sign-off. Since the chains
start with their falling-edge registers (the scan document), the scan
outputs leave rising-edge registers with a whole cycle, and in run route_5
the scan pass changed no cell. There the functional pass resized 12 cells
and took the slow-corner setup from +0.283 to +0.513 ns, and the hold pass
took the fast-corner hold from +0.007 to +0.141 ns (OpenROAD's own
timing of the final DEF).

A resized cell keeps the wires of its nets, and only the nets of new cells
are routed again, so that no long wire moves beside a functional path. The
last pass writes the fill stage's database, which the final report and
the GDS read.

Checking the tree
-----------------

``make flow-cts-timing``, ``make flow-grt-timing`` and
``make flow-route-timing`` time the layout of each stage at the slow and the
fast corner, one corner in each session, in the modes that ``TIMING_MODES``
lists (``func`` by default). Each prints the slack, a ``check:`` line for the
port registers of every clock with their spread against the limit, the
slew, capacitance and fanout limits, and the scan enable's buffer tree.
The output pads' own pins are counted apart in the slew and capacitance
lines, since the 5 pF board load lies beyond their Liberty limits.
The final layout is timed with the capacitance of each corner scaled as in
the repair after routing. None of these targets times the typical corner, so
the clock-pin slew limit there is checked by sign-off alone.
