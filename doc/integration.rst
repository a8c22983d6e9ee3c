Trigger concentrator integration
================================

The trigger concentrator sits on the detector module board between three
front ends and the trigger link. The board feeds it two supply pairs and the
core and ring clocks, the front ends drive its ports with their own
forwarded clocks, and a module controller reaches its tables and registers
over the register ring. The pins and registers are given in full in the
interface document, and the pad ring in the pinout document.

Supplies
--------

The core rail (``VDD``, ``VSS``) enters through six pads each, three on
every side, and feeds the core through the core ring just inside the pads
(the power grid document, section Structure). The I/O rail (``IOVDD``,
``IOVSS``) enters through one pad each on every side and feeds the pad
ring's own supply bus. Connect every supply pad, because the grid's drop
and current were analysed with all twelve core pads as sources.

Timing was signed off at the kit's slow corner (core 1.08 V, I/O 3.0 V,
125 C), typical corner (1.20 V, 3.3 V, 25 C) and fast corner (1.32 V,
3.6 V, -40 C). Run signoff_3 measured 53.82 mW at the slow corner, of it
32.73 mW in the core and the rest in the pads, with the activity of the
testbench's sustained workload averaged over its saturated window of
37.4 us. The SRAMs' share rests on their slow-corner Liberty, so the figure
is an estimate. The core grid was designed for 50 mW.

Clocks
------

``CLK`` runs at 120.24 MHz. The port clocks ``A_CLK``, ``B_CLK`` and
``C_CLK`` run at 40.08 MHz, exactly a third of ``CLK``, and must be derived
from the same machine clock as ``CLK``. Their phase against ``CLK`` and
against each other is free, since every port enters the core through its
own FIFO. A port may drift up to 16.6 ns later than its phase at start
without losing a crossing (the interface document, section Clocks and
rates). ``RING_CLK`` runs at 10 MHz, asynchronous to the others.
``OUT_CLK`` is driven by the chip.

Every clock was timed at 50% duty, and both edges of ``CLK`` and of the
port clocks are used. The jitter of your clocks has to fit within the
0.25 ns of setup and 0.05 ns of hold uncertainty that sign-off allowed.

Board conditions of the timing
------------------------------

The chip was signed off under these conditions, all taken at the pins:

================ ==============================================================
Item             Condition
================ ==============================================================
Input drive      every input, clocks included, driven by a ``sg13g2_buf_4``
Output load      5 pF on every output
Port data        changes 1.0 to 5.0 ns after each edge of the port's forwarded
                 clock, so each half-word is valid from 5.0 ns after its edge
                 until 1.0 ns after the next
``OUT_DATA``     valid from 5.5 ns before each edge of ``OUT_CLK`` until that
                 edge, on both edges
``RING_DIN``     changes 0 to 45 ns after the rising edge of ``RING_CLK``
``RING_DOUT``    valid 45 ns before the next rising edge of ``RING_CLK``
Test modes       ``CLK`` at 40 ns, inputs changing 5 to 10 ns after its rising
                 edge, outputs strobed 10 ns before the next rising edge
================ ==============================================================

Slower board edges at the input pads were not timed. The 5 pF load lies
above the output pads' Liberty limit of 2.1 pF but inside their delay
tables. Each port's data pads stand around its clock pad, and the output
pads around ``OUT_CLK``, so route each group over matched traces. The
output data is held only up to the ``OUT_CLK`` edge itself, so the
receiver's hold time must come from the board. Route ``OUT_CLK`` no longer
than its data.

Bringing the chip up
--------------------

Keep ``TEST_MODE`` and ``SCAN_EN`` at 0 on the module board, and
``BIST_MODE`` too unless the module controller drives it for the memory
BIST. Then:

#. Hold ``RST_N`` and ``RING_RST_N`` low for at least 200 ns, start the
   clocks and release both. ``OUT_CLK`` starts within 3 ``CLK`` cycles, and
   the output sends the idle word ``0x001FC07F``.
#. Keep ``RING_DIN`` at 0 for at least 64 ``RING_CLK`` cycles, then read
   ``ID`` (0x607). It gives 0x7CC001 in bits 31:8 and NUM_GROUPS (10) in
   bits 7:0.
#. Write the three tables and read them back (the interface document,
   section Tables). ``RST_N`` leaves them undefined, so load them after
   every chip reset.
#. Write ``OUT_SHIFT`` (0x605) and let the front ends send. ``STATUS`` bits
   12:10 show each port's pop schedule started. The parity, underrun and
   overrun counters count with ``run`` at 0 too, so they already show
   whether the port links are good.
#. Set ``run`` (``CONTROL`` bit 0). The datapath starts at a frame boundary
   with the alignment buffers empty.
#. Set the alignment delays from ``ALIGNED_TAGS``, as below, then clear the
   counters by writing them.

``ALIGNED_TAGS`` (0x60E) gives each port's tag in the last crossing aligned.
With all three present, take each port's tag minus port A's, modulo 8, as a
value from -4 to +3. A port is ahead by its difference in crossings, so add
each difference to that port's current delay, subtract the smallest result
from all three, and write ``DELAY_A`` to ``DELAY_C``. From the next frame
the three tags are equal. This needs the front ends to give one crossing
the same tag, and it resolves offsets of up to three crossings. Set the
delays again after every ``RST_N`` and every soft reset of a port, because
a port's first word can land one frame apart between resets.

Once it runs, these registers show a healthy chip:

================== ============== ==========================================
Register           Address        Reading
================== ============== ==========================================
``STATUS``         0x606          bits 0 (running) and 12:10 (pop schedules)
                                  set, bit 2 (BIST busy) clear
``ALIGNED_TAGS``   0x60E          three equal tags, bits 3, 7 and 11 set
``PARITY_ERRORS``  0x610 to 0x612 0
``UNDERRUNS``      0x613 to 0x615 0
``OVERRUNS``       0x616 to 0x618 0
``TAG_MISMATCHES`` 0x619          0
================== ============== ==========================================

The output word then has error bit 28 at 0 and port A's tag in bits 31:29.
An underrun counter that rises at every pop shows a port that has drifted
later than its allowance. Set its ``PORT_RESET`` bit for at least 75 ns,
clear it, and set that port's delay afresh.

Several chips on one ring
-------------------------

To chain chips, join each ``RING_DOUT`` to the next chip's ``RING_DIN``,
with the controller sending into the first chip and receiving from the last.
The hop field counts the chips that a request still has to pass, so the
first chip takes hop 0, and the 4-bit field reaches 16 chips. A chip passes
on a request for a later chip with its hop decreased by one, and every reply
unchanged. It receives a whole frame before it sends it on, within 16
``RING_CLK`` cycles of the stop bit, so every chip adds a frame's length
and up to 16 cycles to the trip.

Send one request at a time and wait for its reply, because a chip drops a
frame that completes while it is still sending. A frame with a bad stop bit
gets no reply, so the controller needs a time-out. A chip in reset passes
nothing on, which cuts the ring for the chips behind it. The ring budgets
above hold at each chip's pins and do not close a link between two chips by
themselves. Time each link from the ``RING_DOUT`` clock-to-output of the
Liberty model, the trace and the skew of ``RING_CLK`` between the chips.

Memory BIST
-----------

The memory BIST tests all six SRAMs at once, and only with ``BIST_MODE`` at
1 and ``run`` at 0. Drive ``BIST_MODE`` to 1, check that ``STATUS`` bit 1
shows it, and write ``CONTROL`` with bit 8 set and bit 0 clear. While the
test runs, ``run`` and table access are refused. It takes about 5,150
``CLK`` cycles (43 us). When ``STATUS`` bit 3 shows done, bits 9:4 flag
each failing SRAM and the ``BIST_ADDR`` registers (0x608 to 0x60D) give its
first failing address (the interface document, section Memory BIST). The
test leaves every SRAM at zero, so return ``BIST_MODE`` to 0, load all
three tables again, set ``run`` and check ``ALIGNED_TAGS``.

Test mode and scan
------------------

``TEST_MODE`` at 1 puts every register on ``CLK``, lets the resets follow
``RST_N`` directly and puts scan output i on ``OUT_DATA[i]`` and ``CLK`` on
``OUT_CLK``, even during reset, so it is for the tester only. There the 16
chains shift on the rising edge of ``CLK`` at 25 MHz (40 ns), with
``TEST_MODE`` and ``SCAN_EN`` at 1, both resets at 1 and ``BIST_MODE`` at
0. Chains 0 to 12 enter on ``A_DATA[12:0]`` and chains 13 to 15 on
``B_DATA[2:0]``, and chain i leaves on ``OUT_DATA[i]``. The port clocks and
``RING_CLK`` can stay low. Capture is ``SCAN_EN`` at 0 with ``TEST_MODE``
at 1 and ``CLK`` at 40 ns. Sign-off timed both with the tester timing
above. The chain lengths are in each flow run's chain report. There are no
test patterns, and the SRAMs are not on the chains (the scan document,
sections Pins and Not covered).

Hand-off views
--------------

``make handoff`` builds the sealed GDS, times the routed layout
(``make flow-route-timing``) and writes these views into ``build/handoff``:

========================== ====================================================
File                       Contents
========================== ====================================================
``tcc_chip.gds``           the sealed layout with front-end and metal fill
``tcc_chip.lef``           abstract LEF, signal pins on the TopMetal2 bond pads
``tcc_chip.v``             final netlist, pads, SRAMs and scan chains included
``tcc_chip_<corner>.spef`` extraction of the final layout, with the capacitance
                           scaled as sign-off scales the corner (slow, fast)
``tcc_chip_<corner>.lib``  Liberty timing model of the whole chip at its pads
``tcc_chip_<mode>.sdc``    the constraints of the mode (func, scan, bist,
                           capture), resolved into one file
========================== ====================================================

The Liberty model describes the chip as one cell, with the setup and hold
of its inputs and the clock-to-output delay of its outputs against the load.
Each corner is written in a session of its own from the final layout, its
SPEF and the functional constraints, because with both corners loaded the
model takes the slow corner's delays at the fast one. The test modes are
not in it. The model read for these notes has no arc on ``OUT_DATA`` and
relates ``OUT_CLK`` to itself rather than to ``CLK``, so time the output
link from its budget above. Its arcs from the scan inputs to ``CLK``, and
from the resets, belong to inputs that are asynchronous in use, so leave
them out of the board's timing.

The chip is not signed off. The last full sign-off run, signoff_4, left one
item open, the top-layer item of sign-off's routing check, which counts the
68 bond-pad ports on TopMetal2 as signal nets above Metal5, as on every chip
with a pad ring. The project's own check (``make check-signal-layers``)
stands in for it and finds no routed wire above Metal5. The other known
weaknesses are in the chip's overview (Trigger concentrator chip, section
Open items).
