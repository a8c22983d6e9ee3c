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
``A_CLK``    24.9501 ns ``u_core.u_clock_a.u_cell/X``                         117 (``A_DATA``)
``B_CLK``    24.9501 ns ``u_core.u_clock_b.u_cell/X``                         117 (``B_DATA``)
``C_CLK``    24.9501 ns ``u_core.u_clock_c.u_cell/X``                         117 (``C_DATA``)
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
0.15 ns, because the SRAM inputs need margin at the fast corner and the
port inputs read about 0.12 ns less hold slack on the extracted layout than
at global route.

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
registers, one chain on each leaf net that feeds them, before timing repair:

============================================== ================================================== =========
Registers                                      Cells in front, in order                           Leaf nets
============================================== ================================================== =========
``u_core.u_datapath.u_port_a.u_fifo.storage*`` ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_1``         30
``u_core.u_datapath.u_port_b.u_fifo.storage*`` ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_1``         30
``u_core.u_datapath.u_port_c.u_fifo.storage*`` ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_1``         28
``u_core.u_datapath.u_output.rise_half*``      ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1`` 3
============================================== ================================================== =========

The storage registers also capture from the FIFO's own write pointer, which
stays on the undelayed leaves, so these paths gain setup and lose hold. The
hold repair after the tree pads them.

Latency of the port registers
-----------------------------

The table gives the clock latency of the registers on port paths in run
route_1, from ``make flow-route-timing`` on the final layout in the
functional mode, with wires extracted by OpenROAD from the layout's DEF.
The spread is the largest distance of one register's latency from the mean
of its clock's port registers.

============ =============== ================ =============== ================ ==========
Clock        Slow range (ns) Slow spread (ns) Fast range (ns) Fast spread (ns) Limit (ns)
============ =============== ================ =============== ================ ==========
``A_CLK``    1.41 to 1.73    0.27             0.61 to 0.74    0.10             0.50
``B_CLK``    1.50 to 1.78    0.18             0.65 to 0.77    0.07             0.50
``C_CLK``    1.98 to 2.23    0.15             0.86 to 0.96    0.06             0.50
``RING_CLK`` 1.38 to 1.38    0.01             0.60 to 0.61    0.00             2.00
``OUT_CLK``  4.09 to 4.65    0.28             1.80 to 1.97    0.08             0.50
============ =============== ================ =============== ================ ==========

The forwarded clock at the ``OUT_CLK`` pin follows the same divider as the
output registers, and the output budget is met at both corners.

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
