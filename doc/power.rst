Power and clock gating
======================

Release 1.3 has no clock gate. Every flip-flop on ``CLK`` is clocked in
every cycle, and each clock edge costs its clock pin the same energy whether
or not the data change. The datapath stages after the lanes (crossbar
register, ranking, group trees, top-two select) load in every cycle,
although each result is used once a frame, and registers such as the BIST
read capture, the configuration registers and the status counters are
clocked at 120.24 MHz to hold values that change a few times a run.
Release 2.0 gates these clocks. It is a new base-layer revision built from
its RTL on the floorplan, pads, SRAM sites and grid of release 1.3.

================================ ========== ========================================
Release 1.3 at the peak workload Power      Run
================================ ========== ========================================
Chip                             54.18 mW   signoff_metal_1
Pads, set by the board load      21.09 mW   signoff_metal_1
Core                             33.09 mW   signoff_metal_1
Clock tree                       4.22 mW    signoff_eco_1 (*Decoupling capacitance*)
Registers                        10.41 mW   signoff_eco_1
Combinational logic              3.68 mW    signoff_eco_1
SRAMs                            14.76 mW   signoff_eco_1
================================ ========== ========================================

All figures are at the slow corner (1.08 V, 125 C). The breakdown is that of
release 1.1, whose core drew 33.07 mW.

Clock gates
-----------

Every gate is the kit's integrated clock gate ``sg13g2_slgcp_1`` inside the
wrapper module ``clock_gate`` (ports ``clk``, ``enable``, ``test_enable``,
``gated_clk``). Its test enable is driven from ``SCAN_EN``, so that scan
shift clocks every register and scan capture uses the functional enables.
The rules are:

- A group of 8 or more flip-flops that load on one enable gets a gate.
  Smaller groups keep their hold multiplexer. No group has both.
- A gate's enable is every condition under which any register of its group
  loads, resets aside and clears included.
- Each datapath stage loads in the one phase of the frame in which its input
  is valid, so the pipeline and the latency (21.53 cycles in
  signoff_metal_1) stay as they are.

The gate sits above its registers in the tree and is placed beside them.
Its output is a clock net of its own, buffered to at most 8 loads, and the
tree balances gated and ungated leaves of ``CLK`` together.

Gated registers
---------------

The table gives each unit, the registers of each of its groups, and the
share of rising ``CLK`` edges at which the load condition held in run
activity_1 on the release 1.3 RTL (below). The phase is that of the frame
counter (``phase``). The saving of each unit is an estimate, derived in the
next section.

============================ ====================================== ======== ====================== ===== ========
Unit                         Registers                              Flops    Load condition         Share Saving
============================ ====================================== ======== ====================== ===== ========
Crossbar register            ``held_cells`` (cells 0 and 1 of each  151      phase 0                0.333 298.3 uW
                             lane), ``cell_present``,
                             ``crossing_tag``, ``crossing_error``
Crossbar frame flags         ``run_before``, ``frame_present``,     8        phase 2                0.333 8.4 uW
                             ``frame_tag``, ``frame_error``
Cell ranking                 ``u_rank.pair_ahead``                  36       phase 1                0.333 47.8 uW
Group tree stage 1, x 10     ``partial_sum``, ``partial_carry``,    10 x 54  phase 1                0.333 646.8 uW
                             ``member_held``
Group tree stage 2, x 10     ``sum``, ``present``, ``location``     10 x 31  phase 2                0.333 407.4 uW
Top-two ranking              ``u_top2.pair_ahead``                  45       phase 0                0.333 60.5 uW
Top-two result               ``first_*``, ``second_*``              62       phase 1                0.333 84.4 uW
Encoder word                 ``word_flipped``, ``held_tag``,        36       phase 2                0.333 47.8 uW
                             ``held_error``
Lane cell 0, x 3             ``cell_0``                             3 x 23   phase 1                0.333 88.5 uW
Lane cell 1, x 3             ``cell_1``                             3 x 23   phase 2                0.333 88.4 uW
Lane cell 2, x 3             ``cell_2``                             3 x 23   phase 0                0.333 n/a
Alignment staging, x 3       ``aligned_codes``, ``stored_tag``,     3 x 27   ``run_active`` and     0.333 101.1 uW
                             ``stored_present``,                             phase 2
                             ``stored_flagged``, ``written_held``
Alignment write counter, x 3 ``write_address``, ``wrapped``         3 x 9    ``run_active`` low, or 0.333 29.4 uW
                                                                             phase 1
BIST read capture, x 6       ``sram_dout`` of each alignment        6 x 32   ``bist_read``          0     397.1 uW
                             buffer and table lane
Delays and threshold         ``DELAY_A`` to ``DELAY_C``,            3 x 8,   ring write of that     0     93.7 uW
                             ``GROUP_THRESHOLD``                    23       register
Status counters, x 10        ``counter[i]``                         10 x 16  its event or its clear 0     324.0 uW
Memory BIST controller       all of ``u_mbist``                     115      start pulse, running,  0     241.4 uW
                                                                             or ``drain`` not empty
Ring bridge command          ``command_write``,                     12       idle with a request    0     24.0 uW
                             ``command_address``                             pending
Ring bridge reply            ``reply_data``, ``reply_status``       33       request taken, a       0     68.3 uW
                                                                             refusal, a register
                                                                             read or a table read
Total, 64 gates                                                     2,062                                 3,057 uW
============================ ====================================== ======== ====================== ===== ========

The registers and counts are those of release 3.0's RTL. Release 3.0 changed
four groups for its timing margin: each lane registers cell 2 beside its
SRAM through a third gate in phase 0, so the crossbar register keeps cells 0
and 1 and one presence bit a cell; the tree's first stage keeps its sum in
carry-save form; and the alignment staging registers the SRAM's bits before
they are masked. That makes 64 gates over 2,062 registers, which release 3.1
keeps (``make check-clock-gates`` on run signoff_r31_4). The shares and
savings are release 2.0's, from run activity_1 on the release 1.3 RTL and
the 61 gates over 1,993 registers of release 2.0, and the measured power
further down is release 2.0's unless its section names a later release. The
counts were read by the script from the widths of the dumped registers. The
memory BIST controller has 115 flip-flops. The window of activity_1 has
4,501 rising edges, so a phase condition holds at 1,500 or 1,501 of them. No
ring access, BIST run or counter event falls in the window, because the
workload is a clean, saturated stream.

In release 1.3 the top-two result loads in every cycle and changed at 1,496
edges outside phase 1 in activity_1. At phase 0 it takes the new group sums
with the previous frame's ranking. The encoder word loads in phase 2 and
never takes that value, so gating the result on phase 1 changes no output
word. Every other group changed only at edges at which its condition held.

Registers left on the free-running clock
----------------------------------------

=============================== ======== =============================================================
Registers                       Flops    Reason
=============================== ======== =============================================================
Frame counter                   2        counts in every cycle, and its phase decodes the enables
Synchronisers                   40       sample in every cycle (``BIST_MODE``, request toggle, the
                                         FIFO write pointers)
Reset synchronisers             20       follow their reset pins in every cycle
``OUT_CLK`` divider             2        toggles in every cycle to make ``OUT_CLK``
Port receivers and FIFO storage 3 x 452  the storage is the DDR capture stage, and a gate would take
                                         0.09 to 0.14 ns of the +0.165 ns port hold slack at the fast
                                         corner. A register ahead of the FIFO would add a frame and
                                         take the latency to 24.53 cycles, over the limit of 24.
DDR output stage                32       already clocked once a frame, by ``OUT_CLK``
Ring link                       120      on ``RING_CLK`` (100 ns), shifting frames bit by bit
Registers under 8 bits          18       ``run``, ``PORT_RESET``, ``OUT_SHIFT``, the lost-crossing flag,
                                         ``bist_read`` (x 6), ``tag_mismatch``, ``read_written`` (x 3),
                                         each left as it is
Control state                   12       run and bridge sequences and their flags, each under 8 bits
SRAM clocks                     6 pins   an SRAM accesses only in cycles with its memory enable high
=============================== ======== =============================================================

The synchronisers, the reset synchronisers and the port receivers are
counted in release 3.1's final netlist (run signoff_r31_4), and the other
rows were not counted again. Each receiver holds 416 storage registers (16
words of 26 bits), 13 first-half registers, three 6-bit pointers and five
event and margin registers. Its write pointer's two synchroniser stages
are counted with the synchronisers.

Measuring the load conditions
-----------------------------

Run activity_1 used the release 1.3 RTL (the release commit's ``rtl/`` with
both patches applied) under the locked testbench, ``+test=workload
+seed=1 +period_ns=8.3167``. The window is the one that the bench prints in
``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, here 1,183,712.6
to 1,221,137.8 ns. Sign-off's bench simulation draws another random stream
from the same seed, and its window in signoff_metal_1 was about 1,172,170
to 1,209,600 ns. The shares follow the frame phase and do not depend on the
data.

To repeat it, run::

  make power-activity

The rule runs the workload once to read the window, and again with the
harness ``tests/power/activity_tb.sv``, which instantiates ``tcc_tb`` and
dumps only the signals of the group file, only within the window, to
``build/power/activity.vcd``. ``scripts/load_activity.py`` then evaluates
each group's load condition from the values just before every rising edge
of ``CLK`` and prints per group the flip-flops, the share of edges at which
the group loads, the share at which it changed, the changes outside its
condition, and the saving. It fails on a signal missing from the dump, an
unknown value in a condition, an empty window, a window not inside the dump
and a line of the group file that it cannot parse. ``make power-cases``
runs the group file of ``tests/cases/power/missing_signal.txt``, which names
a gate that release 1.3 lacks, and passes only if the script fails on it.

The group file ``tests/power/groups.txt`` gives each group a ``group`` line,
a ``scope`` below ``tcc_tb.dut.u_core``, its ``registers`` and one or more
``load`` lines, any of which loads the group. Names are taken in the scope,
and ``/phase`` names a signal of ``u_core`` itself. A list such as
``{a,b,c}`` or ``{0..9}`` makes one group for each item, and the lists of a
group are read side by side. A load condition is a Verilog expression of
signals, bit selects and constants. Once the
release 2.0 RTL has its gates, change each load line to the enable pin of
the group's gate (for example ``load u_word_gate.enable``) and run
``make power-activity POWER_STRICT=--strict``. The script then fails where a
register changes at an edge with its gate shut. The shares should match
those above.

Saving per group
----------------

The saving comes from the slow-corner Liberty
(``sg13g2_stdcell_slow_1p08V_125C.lib``), read at the first slew point of
its tables (18.6 ps) by the script:

========================================== =============== ==========================
Liberty value                              Energy          Power at 120.24 MHz
========================================== =============== ==========================
``sg13g2_sdfrbpq_1`` clock pin, D and Q 1  0.01773 pJ      2.132 uW
``sg13g2_sdfrbpq_1`` clock pin, D and Q 0  0.01738 pJ      2.090 uW
Mean of the two, used here                 0.01756 pJ      2.111 uW
``sg13g2_slgcp_1`` clock pin               0.01139 pJ      1.37 uW, every cycle
``sg13g2_slgcp_1`` output, 39 fF load      0.01270 pJ      in each enabled cycle
``sg13g2_slgcp_1`` enable pin              0.01245 pJ      at each toggle of the enable
========================================== =============== ==========================

The specification's 0.0177 pJ (2.13 uW) is the value with D and Q at 1. A
group of N flip-flops whose condition holds in a share s of the cycles
saves (1 - s) x N x 2.111 uW, less its gate's own power. A gate on a phase
enable costs 2.88 uW and one whose enable stays low 1.37 uW. The 39 fF load
stands for 8 clock pins and their wire. At a clock slew of 96.6 ps, the
next point of the tables, the flip-flop's energy is 3.9% lower, and the
registers save 2.93 mW instead of 3.06 mW once the gates are taken off.

Clock tree
----------

This part is an estimate. The clock tree took 4.22 mW in signoff_eco_1,
the power of 30.09 pF switched in every cycle at 1.08 V and 120.24 MHz. The 2,926
registers of the scan chains (signoff_metal_1) give 8.04 pF of it in their
clock pins (2.75 fF each), which leaves 22.05 pF for buffers and wires, or
7.54 fF a sink. Weighted by the share of cycles in which it is clocked, the
gated registers stand for 1,515 sinks that no longer switch (the sum of
N x (1 - s) in activity_1).

- Their clock pins leave the ungated tree, which saves 0.58 mW. The 61 gates'
  clock pins (4.61 fF each) add 0.04 mW to it.
- Below a gate its subtree switches only when the gate is enabled. The
  leaf level is taken as the part below the gates: 2,926 sinks at 8 loads
  need 366 leaf buffers of the 584 buffers in the tree (release 1.2, run
  signoff_spare_1), so 63% of the 7.54 fF a sink. That saves 1.00 mW, or
  0.80 mW if only half of the buffer and wire capacitance sits at the
  leaves.

Target
------

Sign-off's power at the peak workload must be at most 50.5 mW, 3.68 mW
below release 1.3's 54.18 mW. Every figure of this table is an estimate.

============================================ ========= =================
Part                                         Saving    Low case
============================================ ========= =================
Registers' clock pins, 1,993 flip-flops      3.20 mW   3.08 mW (96.6 ps)
Gates' own power, 61 gates                   -0.14 mW  -0.14 mW
Sink capacitance off the ungated tree        0.58 mW   0.58 mW
Gates' clock pins on the ungated tree        -0.04 mW  -0.04 mW
Buffers and wires below the gates            1.00 mW   0.80 mW
Total                                        4.60 mW   4.28 mW
Margin against the 3.68 mW needed            0.92 mW   0.60 mW
============================================ ========= =================

The estimate puts release 2.0 at about 49.6 mW, of it 28.5 mW in the core.
It leaves out the enable decoding (a compare of ``phase`` or of the register
offset for most gates), the hold multiplexers that the gated groups no
longer need, and the balance buffers of the rebuilt tree. It also assumes
that the tree keeps release 1.3's capacitance a sink. The measure is
sign-off's power at the peak workload on release 2.0, compared with this
table group by group.

Result
------

Sign-off measured release 2.0 at 46.68 mW on the peak workload (run
signoff_r2_1, slow corner), 7.50 mW below release 1.3 and 3.82 mW inside
the target of 50.5 mW. The split comes from sign-off's figures; release
1.3's split is that of release 1.1 (signoff_eco_1), which release 1.2's and
1.3's totals match within 0.01 mW.

======================= ============ ============ ========
Part                    Release 1.3  Release 2.0  Change
======================= ============ ============ ========
Chip                    54.18 mW     46.68 mW     -7.50 mW
Pads                    21.09 mW     21.10 mW     0.00 mW
Core                    33.09 mW     25.58 mW     -7.51 mW
Clock tree              4.22 mW      2.68 mW      -1.54 mW
Registers               10.41 mW     5.23 mW      -5.18 mW
Combinational logic     3.68 mW      2.93 mW      -0.75 mW
SRAMs                   14.76 mW     14.75 mW     -0.01 mW
======================= ============ ============ ========

The gated groups' registers, summed from both runs' instance tables by
``make power-groups`` (``scripts/power_groups.py``), drew 8.73 mW before
and 3.53 mW after, and the 61 gates take 0.20 mW. The table before is
release 1.2's last dev sign-off, whose instance table was kept (54.176
mW); release 1.3 changed metal alone.

================================ ======== ========== ========== ==========
Group                            Flops    Before     After      Saved
================================ ======== ========== ========== ==========
Crossbar register                214      1,001 uW   617 uW     384 uW
Crossbar frame flags             8        34 uW      14 uW      20 uW
Cell ranking                     36       168 uW     100 uW     68 uW
Group tree stage 1, x 10         480      2,042 uW   825 uW     1,217 uW
Group tree stage 2, x 10         310      1,359 uW   615 uW     744 uW
Top-two ranking                  45       206 uW     118 uW     88 uW
Top-two result                   62       362 uW     178 uW     184 uW
Encoder word                     36       166 uW     88 uW      78 uW
Lane cell 0 and cell 1, x 3      138      623 uW     465 uW     159 uW
Alignment staging, x 3           78       349 uW     181 uW     169 uW
Alignment write counter, x 3     27       103 uW     47 uW      57 uW
BIST read capture, x 6           192      796 uW     271 uW     526 uW
Delays and threshold             47       196 uW     3 uW       193 uW
Status counters, x 10            160      659 uW     7 uW       653 uW
Memory BIST controller           115      478 uW     2 uW       476 uW
Ring bridge command and reply    45       186 uW     1 uW       185 uW
Gated registers                  1,993    8,730 uW   3,531 uW   5,200 uW
Clock gates                      61                  199 uW     -199 uW
================================ ======== ========== ========== ==========

The registers saved 5.00 mW net of the gates, against the 3.06 mW that the
estimate above took from the clock pin alone. The estimate held each
register's data still, but in release 1.3 a register that loaded in every
cycle also switched its internal nodes whenever its input moved, and the
stages after the lanes took a new, mixed value in the phases in which
nobody read them (the top-two result did so at 1,496 edges in activity_1).
Those loads are gone too, and so is part of the combinational logic's
switching behind them, which fell by 0.75 mW. What the gated registers
still draw is mostly the power of their data pins, which keep switching
with the SRAM outputs and the crossbar while the clock is held. The clock
tree fell by 1.54 mW against the estimate's 1.54 mW (0.58 mW of sinks and
1.00 mW below the gates, less 0.04 mW of gate pins).


Release 3.0
-----------

Release 3.0 changes no gate's enable. Its timing fixes add 69 registers and
three gates (each lane's cell 2), take 63 registers off the crossbar, widen
the trees' first stage by 60 registers and the alignment staging by 3, and
the repair to the 0.832 ns margin sizes up cells on the paths that it
mends. Sign-off measured it at 46.91 mW on the peak workload (run
signoff_r3_1, slow corner), 0.23 mW above release 2.0 and 3.59 mW inside
the goal of 50.5 mW.

======================= ============ ============ ========
Part                    Release 2.0  Release 3.0  Change
======================= ============ ============ ========
Chip                    46.68 mW     46.91 mW     +0.23 mW
Pads                    21.10 mW     21.08 mW     -0.02 mW
Core                    25.58 mW     25.83 mW     +0.25 mW
Clock tree              2.68 mW      2.87 mW      +0.19 mW
Registers               5.23 mW      5.47 mW      +0.24 mW
Combinational logic     2.93 mW      2.76 mW      -0.17 mW
SRAMs                   14.75 mW     14.73 mW     -0.02 mW
======================= ============ ============ ========

The clock tree and the registers grew with the 69 registers and their
subtree. The combinational logic fell although the repair sized cells up,
because the first stage no longer adds and the sum is made once, in the
second stage.

Release 3.1
-----------

Release 3.1 keeps the 64 gates and the 2,062 registers below them. Its port
FIFOs hold 16 words in place of 8, which adds 624 storage registers (3 ports
x 8 words x 26 bits). Like the rest of the port receivers and the FIFO
storage (*Registers left on the free-running clock*), they are not gated, so
their clock pins switch in every cycle of their port clock. Sign-off
measured release 3.1 at 48.50 mW on the peak workload (run signoff_r31_4,
slow corner), 1.59 mW above release 3.0 and 2.00 mW inside the goal of
50.5 mW.

======================= ============ ============ ========
Part                    Release 3.0  Release 3.1  Change
======================= ============ ============ ========
Chip                    46.91 mW     48.50 mW     +1.59 mW
Pads                    21.08 mW     21.09 mW     +0.01 mW
Core                    25.83 mW     27.41 mW     +1.58 mW
Clock tree              2.87 mW      3.66 mW      +0.79 mW
Registers               5.47 mW      6.16 mW      +0.69 mW
Combinational logic     2.76 mW      2.89 mW      +0.13 mW
SRAMs                   14.73 mW     14.71 mW     -0.02 mW
======================= ============ ============ ========

The registers and the clock tree take most of the rise. The 1,248 storage
registers of the three FIFOs, half of them new in this release, draw
1.55 mW in the instance table of signoff_r31_4. The table by group under
*Result* is release 2.0's (signoff_r2_1) and was not measured again for
release 3.1, because ``make power-groups`` was not run on signoff_r31_4.
