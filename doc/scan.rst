Trigger concentrator scan
=========================

The chip has 16 scan chains of equal length, built in the layout flow from
the synthesized netlist. Every register of the core is on a chain except the
first stage of each synchroniser. The chains shift one bit in each cycle of
``CLK`` while ``TEST_MODE`` and ``SCAN_EN`` are both 1, and each chain runs
from a port data pin to an output data pin. A chain of ``n`` registers
shows a bit at its output ``n`` cycles after the bit was applied at its
input.

Pins
----

========= ================== =============== ============================================
Chains    Scan input         Scan output     Notes
========= ================== =============== ============================================
0 to 12   ``A_DATA[i]``      ``OUT_DATA[i]`` chain ``i`` on bit ``i``
13 to 15  ``B_DATA[i-13]``   ``OUT_DATA[i]`` ``B_DATA[12:3]`` and ``C_DATA`` are unused
========= ================== =============== ============================================

To shift, hold ``TEST_MODE`` and ``SCAN_EN`` at 1, ``RST_N`` and
``RING_RST_N`` at 1 and ``BIST_MODE`` at 0, and run ``CLK`` at 40 ns. In
test mode the port clocks and ``RING_CLK`` are replaced by ``CLK`` inside
the chip, so their pins can stay low. The test modes were signed off for
scan inputs that change 5 to 10 ns after the rising edge of ``CLK`` and
for ``OUT_DATA`` sampled 10 ns before the next rising edge. A chain that
starts with a falling-edge register takes its scan input on the falling
edge, 10 to 15 ns after the input changes.

Registers
---------

Synthesis maps every register to a flip-flop with an asynchronous reset.
After the floorplan, each of them is replaced by the scan flip-flop of the
same drive, under the same instance name and on the same nets. Its scan
enable (``SCE``) goes to the core side of the ``SCAN_EN`` pad.

======================= ===================== =====================================
Plain flip-flop         Scan flip-flop        Condition
======================= ===================== =====================================
``sg13g2_dfrbp_1``      ``sg13g2_sdfrbp_1``   ``Q_N`` in use
``sg13g2_dfrbp_1``      ``sg13g2_sdfrbpq_1``  ``Q_N`` unused
``sg13g2_dfrbp_2``      ``sg13g2_sdfrbp_2``   ``Q_N`` in use
``sg13g2_dfrbp_2``      ``sg13g2_sdfrbpq_2``  ``Q_N`` unused
``sg13g2_dfrbpq_1``     ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``     ``sg13g2_sdfrbpq_2``
======================= ===================== =====================================

Registers that have no reset in the RTL reach layout with ``RESET_B`` on a
tie-high cell, and keep it. A flip-flop whose ``RESET_B`` is open gets a
tie-high cell of its own.

The first stage of each synchroniser (register ``stage1`` of ``sync_2ff``
and ``reset_sync``) stays a plain flip-flop, because a scan path from it
would give its output a second load and break the synchroniser. A register
counts as a first stage when its name has a ``stage1`` component and its
output drives only the ``D`` pin of the ``stage2`` register beside it. A
register named so that fails the second test is scanned, and the flow warns
about it (FLW-912). Since no first stage is scanned, no chain can end on
one. Latches are not scanned, and the swap warns if it finds any (FLW-914).

The 64 clock gates of release 3.1 and their latches are on no chain. Each
gate's test enable (``SCE``) hangs on the ``SCAN_EN`` tree beside the scan
flops, so that in shift every gate is open and every register shifts in
each cycle. In capture, with ``SCAN_EN`` at 0, each gate follows its
functional enable, as in the functional modes. The stitcher traces a gated
register's clock through the gate's clock pin alone, since the enable is
data. The shift test holds every gate's test pin to the enable: on release
3.1's final netlist (run signoff_r31_4) the enable reaches the 3,634 scan
flops and the 64 gates, all 16 chains shift, and a copy with one gate's
test pin on a tie net fails (``make check-scan-gate-case``).

Chains
------

The flow runs the swap (``flow/scan_swap.tcl``) as its ``POST_FLOORPLAN_TCL``
hook, before the power grid is built, and the stitch
(``flow/scan_stitch.tcl``) as its ``POST_GLOBAL_PLACE_TCL`` hook. The stitch
follows the full global placement rather than the placement without pins,
because the flow skips that one when the pad ring has placed every pin.

The port receivers' first-half registers, the falling-edge register of the
``OUT_CLK`` divider and the DDR output's falling-edge registers are
rising-edge flip-flops behind a clock inverter. The stitcher finds them by
tracing each clock pin back through buffers and inverters. Every chain
starts with its falling-edge registers, if it has any, and continues with
rising-edge ones. A falling-edge register placed behind a rising-edge one
would take the bit that its neighbour captured half a cycle earlier, so the
two would always hold the same bit and the chain would lose a register. A
falling-edge register ahead of a rising-edge one is an ordinary half-cycle
path, so the chains need no lockup latch.

The chain lengths are set first: the registers are shared out so that
lengths differ by one at most. The falling-edge registers are then given
out one at a time, nearest pair first: each goes to the chain whose scan
input, or whose last falling-edge register so far, lies nearest.

The last falling-edge register of a chain launches into the first
rising-edge one half a cycle of ``CLK`` later, in the functional mode too,
because the kit's scan flop checks its scan input in every mode. The DDR
output's falling-edge registers run on ``OUT_CLK``, which comes from the
divider and reaches them over 3 ns after ``CLK`` at the slow corner. With
one of them last, the functional setup slack at the slow corner fell to
+0.07 ns in a trial layout of run scan_order. Each chain's falling-edge
registers therefore start with those whose clock comes from other
registers, in nearest-neighbour order from the scan input, and continue
with the others, in nearest-neighbour order again, so that the head ends on
a register whose clock is not divided.

The stitcher sorts the rising-edge registers along a serpentine of
horizontal strips across the core, whose pitch is ``sqrt(3 A / N)`` for
``N`` registers spread over an area ``A``. This is the strip width that
minimises the wire of a strip tour through evenly spread points. The
serpentine is cut into 16 pieces, one for each chain, so that each chain
reaches its length. Each piece runs from the chain's last falling-edge
register, or from its scan input, to its scan output, in whichever
direction is shorter. The pieces are first given to the chains with the
shortest hops at their ends, and pairs of chains then trade places along
the serpentine for as long as that shortens the hops.

The divider's two registers make the edges of ``OUT_CLK``, on which the DDR
output's registers run: the rising-edge one makes its rising edge and the
falling-edge one its falling edge. A divider register followed on the chain
by an output register on the same edge would launch its bit on the very
edge that it makes. The kit's scan flop checks its scan input in every
mode, so that link fails hold in the functional mode. In a trial layout of
run scan_order it was left at -0.54 ns at the fast corner after the flow's
hold repair. The stitcher therefore traces each clock pin back through any
logic to the flip-flops that drive it. A falling-edge register never joins a
chain whose last falling-edge register drives its clock, and where the
serpentine puts a register right behind the one that drives its clock on
the same edge, the two are swapped.

The stitch stops with FLW-929 if a chain still has a falling-edge register
behind a rising-edge one, and with FLW-930 if a register follows the
divider register that makes its clock edge.

A chain's scan input is the core side of its input pad, which is the net
``scan_in[i]`` of ``tcc_core``. For its scan output the stitcher looks
behind the ``OUT_DATA[i]`` pad for the tie-low cell that the RTL left on
``scan_out[i]``. If it finds one, the cells that the tie drove are moved to
the chain's last register and the tie is removed. If synthesis has folded
the constant away, as it does with ``assign scan_out = '0``, the stitcher
adds a ``sg13g2_mux2_1`` at the pad input, selected by ``TEST_MODE``, and
warns about it (FLW-928).

After stitching, the flow's design repair buffers the scan enable like any
other net. The kit's fanout limit is 8, and the shift test checks that
every net of the enable tree keeps to it.

Shift length
------------

A scan input changes after a rising edge of ``CLK``. A falling-edge register
at the head of a chain takes the bit at the next falling edge, the bit moves
along the falling-edge registers one register a cycle, and the first
rising-edge register takes it half a cycle after the last falling-edge
register. Every register therefore holds the bit for one cycle, and the bit
reaches ``OUT_DATA`` after as many cycles as the chain has registers. A
rising-edge register followed by a falling-edge one would pass the bit on
in the same cycle, which is why no chain is built that way.

To load a chain of ``n`` registers, shift for exactly ``n`` cycles. The
chain list gives ``length`` for each chain, and the chains differ in length
by one register at most, so one load takes as many cycles as the longest
chain has registers.

Flow outputs
------------

The swap and the stitch write these files beside the flow's own reports
and results.

========================================== ====================================================
File                                       Contents
========================================== ====================================================
``reports/.../scan_swap.rpt``              registers swapped, resets tied, first stages left out
``reports/.../scan_chains.rpt``            length, falling-edge and rising-edge registers, shift
                                           cycles, estimated wire and longest link, scan pins,
                                           first and last register of each chain
``results/.../scan_chains.json``           the chain list, which the shift test reads
========================================== ====================================================

Each entry of ``chains`` in the chain list holds these keys.

============= ===============================================================
Key           Value
============= ===============================================================
``index``     chain number, 0 to 15
``length``    registers on the chain
``scan_in``   input pin, such as ``A_DATA[3]``
``scan_out``  output pin, such as ``OUT_DATA[3]``
``first``     register next to the scan input
``last``      register next to the scan output
``falling``   falling-edge registers at the head of the chain
``edges``     one letter a register from input to output, ``r`` or ``f``
``registers`` instance names from input to output, as in the netlist
============= ===============================================================

The layout of run scan_order has 2,902 scanned registers on the 16 chains,
every register but the synchroniser first stages, as the floorplan check
counts them. Six chains have 182 registers and ten have 181, so a load takes
182 cycles. Three chains carry the 56 falling-edge registers at their heads:
chain 5 the divider's register, chain 10 the first-half registers of ports A
and C, and chain 15 the DDR output's registers followed by the first-half
registers of port B. Which chains carry them changes with placement, and
the chain report of each run gives the current lengths.

Releases
--------

Releases 1.1 to 1.3 changed release 1.0's routed layout by ECOs and added
their registers to its chains: the 23 flip-flops of ``GROUP_THRESHOLD`` in
release 1.1, none in release 1.2, and the lost-crossing flag, a spare
flip-flop stitched by metal, in release 1.3. Their chain lists stand at
their release commits. Releases 2.0 and 3.0 are stitched anew from their
RTL by the flow, with those registers among the rest. Release 3.0 had
2,995 registers in 16 chains of 187 and 188. Release 3.1, with its 16-entry
port FIFOs, has 3,634 in 16 chains of 227 and 228, so a load takes 228
cycles (run signoff_r31_4, ``make check-scan``); its SRAM capture registers
are moved beside their SRAMs before the stitch, so the chains follow them
there.

The flow's spare clusters hold 120 spare flip-flops in release 3.1 (*Spare
and decap cells*), which are on no chain: every input, the scan input and scan enable
among them, is tied low, so a spare flip-flop stays in reset and never
shifts. ``make check-scan`` runs the shift test with ``--spare 'spare_c*'``,
which checks that they are off the chains with their inputs tied. A later
metal-only change that uses a spare flip-flop gives the test its list of
used spares (``--used``): a listed flip-flop is then an ordinary scan
register that must be on a chain and shift like any other, and
``tests/scan/run_used_cases.sh`` plants a used flip-flop left off the
chains and one stitched into a chain of 183, each of which must fail.

Shift test
----------

The shift test simulates a layout netlist with the kit's cell, pad and
memory models. It loads every chain with a pattern, checks that each
register holds its own bit, and unloads the chain through its scan output.
To run it on the flow's final netlist and chain list, enter::

    python3 tests/scan/run_shift.py

Give ``--netlist`` and ``--chains`` to test another netlist, for example one
written from ``3_place.odb``. The test works in ``build/scan/shift``.

Before it simulates, the test checks the chain list against the pins of the
table above and against the netlist. Every scan flip-flop must be on exactly
one chain, no chain may end on a first stage, the lengths may differ by one
at most, and the scan enable must reach every ``SCE`` pin without inversion
and with a fanout of 8 at most (``--fanout-limit 0`` leaves that out on a
netlist from before design repair). A failure here stops the test, except
for a falling-edge register listed behind a rising-edge one: that is
reported, and the simulation runs even so, to show which registers lose
their bit.

The testbench then pulses ``RST_N`` and shifts in three parts, each as long
as the longest chain or longer:

#. Load alternating bits, so that neighbouring registers of a chain hold
   different bits and neighbouring chains start with different bits.
#. Load the complement, which unloads the first pattern at ``OUT_DATA``.
#. Shift a random pattern for the length of the longest chain and 256
   cycles more, which unloads the complement.

After each part the testbench reads the output of every chain register by
its instance name and compares it with the bit shifted in for its place,
counting exactly one cycle for each register from the scan input. In every
cycle it compares each ``OUT_DATA`` bit with the bit applied as many cycles
earlier as the chain has registers. A chain that loses a register fails
both comparisons, with any pattern in which neighbours differ. Any
difference, X included, fails the chain. The test prints the first
mismatches of each chain with the register's name, a line for each chain,
then ``chains: N passed, N failed`` and ``PASS`` or ``FAIL``, and exits with
1 on a failure.

The kit's cell models have no delays, so a register whose clock passes
more buffers than its neighbour's could take the neighbour's new value. The
test therefore runs on a copy of the cell models in its build folder, with
0.1 ns on each flip-flop output.

To check the test itself, enter::

    tests/scan/run_cases.sh

It runs the test on the small cases in ``tests/cases/scan_small``, which
``gen_case.py`` in that folder writes.

========== ============================================ ================================
Case       Input                                        Verdict
========== ============================================ ================================
good       16 correct chains of 4 or 5 registers, the   PASS
           falling-edge ones at the head of 5 chains
broken     chain 5 skips its second register            FAIL on register 2 of chain 5
stale      the chain list names a missing register      FAIL before simulation
fanout     the good netlist against a limit of 4        FAIL before simulation
late       chain 3 built and listed with its two        FAIL on register 3 of chain 3
           falling-edge registers behind three
           rising-edge ones
========== ============================================ ================================

Each case must fail on its own fault: the script looks for the line that
names it in the test's log. The late case has the order that the stitcher
built in run signoff_3, whose shift length is one cycle less than its
register count. The shift test of that run took the shift length from the
edges and passed chains built this way.

Not covered
-----------

- There are no test patterns: no ATPG, no capture-mode test and no fault
  coverage figure. Capture timing is checked by the sign-off's capture mode
  only.
- The SRAMs are not on the chains and have no scan wrapper. Their inputs
  and outputs are tested only through the memory BIST.
- The shift test is zero-delay. Shift timing and hold rest on the scan mode
  of the timing sign-off.
- The test checks the fanout of the enable tree, but not its slew or skew.
- The stitch reads a flat netlist only. A hierarchical database stops the
  swap with FLW-911.
- A chain whose falling-edge registers all run on a divided clock would
  still end its head on one of them. The stitch does not prevent that, and
  only the functional timing sign-off would show it.
- The chain order follows placement at the time of stitching. Later moves
  by detailed placement and repair are not fed back, and the wire in the
  chain report is an estimate from cell centres.
