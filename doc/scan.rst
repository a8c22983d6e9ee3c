Trigger concentrator scan
=========================

The chip has 16 scan chains of equal length, built in the layout flow from
the synthesized netlist. Every register of the core is on a chain except the
first stage of each synchroniser. The chains shift on the rising edge of
``CLK`` while ``TEST_MODE`` and ``SCAN_EN`` are both 1, and each chain runs
from a port data pin to an output data pin.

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
for ``OUT_DATA`` sampled 10 ns before the next rising edge.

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

Chains
------

The flow runs the swap (``flow/scan_swap.tcl``) as its ``POST_FLOORPLAN_TCL``
hook, before the power grid is built, and the stitch
(``flow/scan_stitch.tcl``) as its ``POST_GLOBAL_PLACE_TCL`` hook. The stitch
follows the full global placement rather than the placement without pins,
because the flow skips that one when the pad ring has placed every pin.

The stitch sorts the registers along a serpentine of horizontal strips
across the core, whose pitch is ``sqrt(3 A / N)`` for ``N`` registers spread
over an area ``A``. This is the strip width that minimises the wire of a strip tour
through evenly spread points. The serpentine is cut into 16 pieces that
differ in length by at most one register. Each piece is then given to the
chain whose scan input and output lie nearest its ends, in whichever
direction is shorter.

The port receivers' first-half registers, the falling-edge register of the
``OUT_CLK`` divider and the DDR output's falling-edge registers are rising-edge
flip-flops behind a clock inverter. The stitcher finds them by tracing each
clock pin back through buffers and inverters, and it puts them at the end of
their chain, in nearest-neighbour order. A rising-edge register never
follows a falling-edge one, so the chains need no lockup latch.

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

Latency
-------

A bit shifted in at a rising edge appears at ``OUT_DATA`` after as many
cycles as its chain has registers, unless the chain ends on falling-edge
registers. The first falling-edge register takes its bit half a cycle after
the last rising-edge one, so such a chain shows each bit one cycle earlier.

============================================ =============================
Chain                                        Cycles from input to output
============================================ =============================
``n`` rising-edge registers                  ``n``
``n`` rising-edge, then ``m`` falling-edge   ``n + m - 1``
============================================ =============================

Flow outputs
------------

The swap and the stitch write these files beside the flow's own reports
and results.

========================================== ====================================================
File                                       Contents
========================================== ====================================================
``reports/.../scan_swap.rpt``              registers swapped, resets tied, first stages left out
``reports/.../scan_chains.rpt``            length, falling-edge registers, estimated wire, scan
                                           pins, first and last register of each chain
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
``falling``   falling-edge registers at the end of the chain
``edges``     one letter a register from input to output, ``r`` or ``f``
``registers`` instance names from input to output, as in the netlist
============= ===============================================================

The layout of run signoff_3 has 2,902 scanned registers on the 16 chains,
every register but the synchroniser first stages, as the floorplan check
counts them. Which chains end on falling-edge registers changes with
placement, and the chain report of each run gives the current lengths.

Shift test
----------

The shift test simulates a layout netlist with the kit's cell, pad and
memory models, and flushes a pattern through every chain. To run it on the
flow's final netlist and chain list, enter::

    python3 tests/scan/run_shift.py

Give ``--netlist`` and ``--chains`` to test another netlist, for example one
written from ``3_place.odb``. The test works in ``build/scan/shift``.

Before it simulates, the test checks the chain list against the pins of the
table above and against the netlist. Every scan flip-flop must be on exactly
one chain, no chain may end on a first stage, the lengths may differ by one
at most, and the scan enable must reach every ``SCE`` pin without inversion
and with a fanout of 8 at most (``--fanout-limit 0`` leaves that out on a
netlist from before design repair). The testbench then pulses ``RST_N``,
shifts zeros for the length of the longest chain and a random pattern for as
long again and 256 cycles more, and compares each ``OUT_DATA`` bit with its
input delayed by the chain's latency. Any difference, X included, fails the
chain. The test prints a line for each chain, then ``chains: N passed, N
failed`` and ``PASS`` or ``FAIL``, and exits with 1 on a failure.

The kit's cell models have no delays, so a register whose clock passes
more buffers than its neighbour's could take the neighbour's new value. The
test therefore runs on a copy of the cell models in its build folder, with
0.1 ns on each flip-flop output.

To check the test itself, enter::

    tests/scan/run_cases.sh

It runs the test on the small cases in ``tests/cases/scan_small``, which
``gen_case.py`` in that folder writes.

========== ============================================ =========================
Case       Input                                        Verdict
========== ============================================ =========================
good       16 correct chains of 4 or 5 registers        PASS
broken     chain 5 skips its second register            FAIL on ``OUT_DATA[5]``
stale      the chain list names a missing register      FAIL before simulation
fanout     the good netlist against a limit of 4        FAIL before simulation
========== ============================================ =========================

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
- The chain order follows placement at the time of stitching. Later moves
  by detailed placement and repair are not fed back, and the wire in the
  chain report is an estimate from cell centres.
