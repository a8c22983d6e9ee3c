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
3.6 V, -40 C). Run signoff_6 measured 53.81 mW at the slow corner, of it
32.72 mW in the core and the rest in the pads, with the activity of the
testbench's sustained workload averaged over its saturated window of
37.4 us. The SRAMs' share rests on their slow-corner Liberty, so the figure
is an estimate. The core grid was designed for 50 mW.

Clocks
------

``CLK`` runs at 120.24 MHz. The port clocks ``A_CLK``, ``B_CLK`` and
``C_CLK`` run at 40.08 MHz, exactly a third of ``CLK``, and must be derived
from the same machine clock as ``CLK``. Their phase against ``CLK`` and
against each other is free, since every port enters the core through its
own FIFO. A port may drift from its phase at start, within the limits that
the interface document gives (section Clocks and rates), without losing a
crossing. ``RING_CLK`` runs at 10 MHz, asynchronous to the others.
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
#. Keep ``RING_DIN`` at 0 for at least 66 ``RING_CLK`` cycles, then read
   ``ID`` (0x607). It gives 0x7CC200 in bits 31:8 and NUM_GROUPS (10) in
   bits 7:0.
#. Write the three tables and read them back (the interface document,
   section Tables). ``RST_N`` leaves them undefined, so load them after
   every chip reset.
#. Write ``OUT_SHIFT`` (0x605) and let the front ends send. ``STATUS`` bits
   12:10 show each port's pop schedule started. The parity, underrun and
   overrun counters count with ``run`` at 0 too, so they already show
   whether the port links are good.
#. Write ``GROUP_THRESHOLD`` (0x61A) if groups with smaller sums must not
   be reported. At its reset value of 0 every present group qualifies. It
   may also be changed while running.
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
the same tag, and it resolves a port that is up to two crossings ahead of
port A or up to three behind it. Set the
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
at 1 and ``CLK`` at 40 ns. The chain lengths are in each flow run's chain
report. There are no test patterns, and the SRAMs are not on the chains (the
scan document, sections Pins and Not covered).

Sign-off timed both test modes with the tester timing below, taken at the
pins against the rising edge of ``CLK``. The two modes differ only in
``SCAN_EN``.

======================================== =================================================
Pins                                     Tester condition
======================================== =================================================
``CLK``                                  40 ns period, 50% duty, with 0.25 ns of setup and
                                         0.05 ns of hold uncertainty
``TEST_MODE``                            held at 1
``SCAN_EN``                              held at 1 in scan shift, at 0 in capture
``BIST_MODE``                            held at 0
``A_DATA``, ``B_DATA``, ``C_DATA``,      change 5 to 10 ns after the rising edge
``RING_DIN``, ``RST_N``, ``RING_RST_N``
``OUT_DATA``, ``OUT_CLK``, ``RING_DOUT`` valid from 10 ns before the next rising edge until
                                         that edge, and strobed then
``A_CLK``, ``B_CLK``, ``C_CLK``,         not used, and may stay low
``RING_CLK``
======================================== =================================================

A chain that ends on falling-edge registers changes its ``OUT_DATA`` pin
after the falling edge of ``CLK``, 20 ns into the cycle, and the strobe
10 ns before the next rising edge still finds it settled. ``RING_RST_N``
reaches no register in test mode, so its timing only keeps the pin
constrained.

Hand-off views
--------------

``make handoff`` builds the sealed GDS, times the routed layout
(``make flow-route-timing``), writes the views into ``build/handoff``
(``make handoff-views``) and reads them back (``make handoff-check``). Give
``HANDOFF_DIR`` to write them elsewhere. ``make handoff-views`` alone writes
the views from the final layout as it stands, without running a flow stage.
These are release 3.0's views. Each Liberty corner is written in a session
of its own, with only that corner's libraries loaded. The netlist also
holds the spare cells and their tie cells (``spare_c*``), whose inputs are
tied low and whose outputs are open, and the 64 clock gates; the GDS holds
the decap cells, which the netlist leaves out as physical cells. The views
of releases 1.0 to 1.3 are built from their release commits.

========================== ====================================================
File                       Contents
========================== ====================================================
``tcc_chip.gds``           the sealed layout with front-end and metal fill
``tcc_chip.lef``           abstract of the chip: 72 pins with one 70 um square
                           on TopMetal2 for each of the 88 bond pads, and every
                           metal layer obstructed over the die
``tcc_chip.v``             final netlist: pads, bond pads, SRAMs, scan chains,
                           clock tree and the physical cells
``tcc_chip_<corner>.spef`` OpenROAD's extraction of the final layout, with the
                           capacitance scaled as sign-off scales the corner
                           (1.12 at slow, 0.88 at fast)
``tcc_chip_<corner>.lib``  Liberty timing model of the chip as one cell, in the
                           functional mode (slow, fast)
``tcc_chip_<mode>.sdc``    the constraints of the mode (func, scan, bist,
                           capture), resolved into one file, with every clock
                           propagated
========================== ====================================================

No view covers the typical corner, which sign-off also timed.

GDS
~~~

``make gds`` merges the final layout with the views of the kit's cells, the
pads and the SRAMs, as the flow merges it, and ``flow/seal_and_fill.py``
then adds the kit's seal ring round the 2,420 um die, a front-end fill of a
3.6 um Activ tile under a 4.1 by 2.8 um GatPoly bar on a 5 um grid over the
free area inside the seal ring, and the kit's metal fill on Metal1 to
TopMetal2. The script checks that the result opens with one top cell and a
seal ring that spans the die, and reports the fill. For the layout of
release 3.0 (run signoff_r3_2) it reported:

=============== =========== ==================== =====================
Layer           Fill shapes Density over the die 800 um windows
=============== =========== ==================== =====================
Activ           87,494      43.1%                39.0% to 51.8%
GatPoly         87,494      22.6%                17.2% to 45.9%
Metal1          141,501     not reported         not reported
Metal2          166,167     not reported         not reported
Metal3          86,231      not reported         not reported
Metal4          93,798      not reported         not reported
Metal5          101,868     not reported         not reported
TopMetal1       21,651      not reported         not reported
TopMetal2       18,467      not reported         not reported
=============== =========== ==================== =====================

The metal densities are judged by the density rules of sign-off's DRC run,
which found no marker. The two clean builds of runs signoff_6 and
signoff_7 gave the same final DEF, and GDS files whose 7,269,438 records
differ only in the 340 time stamps of the library and its cells.

Liberty model
~~~~~~~~~~~~~

The model holds the timing of the pins in the functional mode at one
corner, on the final layout with that corner's SPEF. Delays are tables
against the load from 1 to 15 pF, and setup and hold are single values.

========================================= ============================ =====================================
Pins                                      Related pin                  Arcs
========================================= ============================ =====================================
``A_DATA``, ``B_DATA``, ``C_DATA``        the port's own clock         setup and hold on both edges
``RING_DIN``                              ``RING_CLK``                 setup and hold on the rising edge
``RING_DOUT``                             ``RING_CLK``                 delay from the rising edge
``OUT_DATA``                              ``CLK``                      delay from the rising and from the
                                                                       falling edge
``OUT_CLK``                               ``CLK``                      rise from the rising edge, fall from
                                                                       the falling edge
``RST_N``                                 ``CLK`` and the port and     setup of the release on the rising
                                          ring clocks                  edge
``RING_RST_N``                            ``CLK``, ``RING_CLK``        setup of the release on the rising
                                                                       edge
``CLK``, port clocks, ``RING_CLK``        none                         earliest and latest clock tree delay
``TEST_MODE``, ``SCAN_EN``, ``BIST_MODE`` none                         none
========================================= ============================ =====================================

Note these points when you time the board from it:

- ``OUT_CLK`` rises after one rising edge of ``CLK`` in three and falls
  after the falling edge one and a half periods later. The arcs of
  ``OUT_CLK`` and ``OUT_DATA`` hold for those edges only, because the model
  cannot express the divider.
- Each delay is the latest arrival at its corner, and the model has no
  earliest one. Take hold at your receivers from the fast model. On the
  layout checked for these notes (below) the earliest arrival at each
  output pin lay within 0.1 ns of the latest at the fast corner, and within
  0.25 ns at the slow one.
- The arcs leave out the 5% on-chip variation and the clock uncertainty
  that sign-off applied, so add your own margin.
- Every input is driven by a ``sg13g2_buf_4``, as at sign-off, and the
  arcs count that buffer's delay to the pin (about 0.2 ns on ``CLK`` at the
  slow corner). A board model that adds its own driver counts it twice.
- The resets are asynchronous in use. Their arcs give the release against
  the clocks of the synchronisers and are not needed for the board.
- The supply pins appear as inputs without arcs. The test modes are not
  modelled, and their timing is in the SDC only.

Each corner is written in a session of its own from the final layout, its
SPEF and the functional constraints, because with both corners loaded the
model takes the slow corner's delays at the fast one. OpenROAD's model
relates an output only to a clock that is defined on an input pin, and
``OUT_CLK`` is generated on the divider's gate, so the output link alone
had no arcs and ``OUT_CLK`` was related to its own forwarded copy. The
session therefore writes the model twice. The second time, ``OUT_CLK`` is
defined on the ``CLK`` pin as well, with the same waveform and stopped at
the pad, so that no register changes clock, and the forwarded copy is
removed. ``OUT_CLK`` and ``OUT_DATA`` are taken from that model, because
two clocks on ``CLK`` would drop its clock tree arcs. Of the ``OUT_CLK``
arcs only the rise after the rising edge and the fall after the falling
edge are kept, since the model writes a delay from a zero arrival for the
transitions that an edge never gives (at the slow corner and 1 pF,
``OUT_CLK`` would fall 1.1 ns after a rising edge). The kit's scan flip-flops check their scan
input whatever ``SCAN_EN`` is, so the first register of each chain gave
``A_DATA[12:0]`` and ``B_DATA[2:0]`` a setup and hold against ``CLK`` or
``C_CLK``. ``SCAN_EN`` is 0 in the functional mode, so the model session
declares every path to a scan input a false path. The signed-off
constraints still time those paths.

Other views
~~~~~~~~~~~

The netlist is written from the final layout without supply pins. The bond
pads of its supply pads join nets ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
that it does not declare, and timing tools link the bond pads, pad corners
and pad fillers as empty boxes, since the kit gives them no timing view.
The abstract's obstruction covers every metal layer over the die, its pins
included, so it serves to place the die and its bond pads, not to route
into it. The SPEF is OpenROAD's extraction, which the flow's own timing
reads too, while sign-off extracts the layout on its own. Each SDC holds
the mode's clocks, case analysis, board drive and load, port budgets,
exceptions and margins, as the mode's files give them. The constraints of
synthesis and layout, with the test pins free, are not handed off.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads every view in the tool that would use it and
prints a line starting ``handoff check:`` for each item, then
``HANDOFF CHECK PASS`` or ``HANDOFF CHECK FAIL``:

=============== =========== ==================================================
Views           Tool        Checked
=============== =========== ==================================================
LEF and netlist OpenROAD    the netlist links on the kit's LEFs, each of its
                            68 ports sits on one bond pad, ``VDD`` and ``VSS``
                            on six and ``IOVDD`` and ``IOVSS`` on four, 88 in
                            all, and the abstract has the same 72 pins with
                            the netlist's directions, each with one 70 um
                            TopMetal2 square for each of its bond pads
Liberty         OpenSTA     each model reads without a warning and has exactly
                            the arcs of the table above, and a table of its
                            arcs of each kind for every pin is printed
SDC and SPEF    OpenSTA     each mode's SDC and each corner's SPEF read
                            without a warning on the netlist, and the mode is
                            timed at each corner. At the slow corner it is
                            timed from the mode's own files too, and setup and
                            hold slack must be the same
=============== =========== ==================================================

A pin that misses an arc of the table, or has an arc to another clock,
fails the Liberty check. ``make handoff-check-cases`` runs that check on
copies of the slow model that ``tests/cases/handoff/generate.py`` writes,
and ``make handoff`` runs it after the check:

========== =============================================== =====================
Case       Input                                           Verdict
========== =============================================== =====================
good       the model unchanged                             PASS
drop_arc   the falling-edge arc of ``OUT_DATA[7]`` removed FAIL on
                                                           ``OUT_DATA[7]``
self_arc   ``OUT_CLK`` related to itself                   FAIL on reading and on
                                                           ``OUT_CLK``
scan_arc   ``A_DATA[12]`` checked against ``C_CLK``        FAIL on
                                                           ``A_DATA[12]``
========== =============================================== =====================

For these notes the views were written and read back on the final layout
that the flow rebuilt after run signoff_4, with its functional slack of
0.317 ns for setup at the slow corner and 0.123 ns for hold at the fast one.
Every item of the check and every case passed.

The chip is not signed off. The last full sign-off run, signoff_4, left one
item open, the top-layer item of sign-off's routing check, which counts the
68 bond-pad ports on TopMetal2 as signal nets above Metal5, as on every chip
with a pad ring. The project's own check (``make check-signal-layers``)
stands in for it and finds no routed wire above Metal5. The other known
weaknesses are in the chip's overview (Trigger concentrator chip, section
Open items).
