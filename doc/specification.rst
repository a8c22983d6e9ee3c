Trigger concentrator design plan
================================

The trigger concentrator sits on a calorimeter detector module. Every
crossing, at 40.08 MHz, it takes three front-end ports of three trigger
cells each, brings the ports to a common crossing, maps each cell's 7-bit
float code to a calibrated energy and a group through a table, sums the
groups, and sends the two largest groups of the crossing out on a 16-pin
DDR link, with fixed latency. It is one flat chip on IHP SG13G2 with 88
pads, six SRAMs and about 29,000 standard cells. The top module is
``tcc_chip`` (pads and core), the core is ``tcc_core``, and the sign-off
level is ``tcc``.

What you see at the pins and registers is given in the interface
document. This plan gives the structure behind it, the clocking, the
budgets and the floorplan, with the sizes and margins derived.

Units
-----

============================ ======================== ================================================
Unit                         Module                   Function
============================ ======================== ================================================
Port receiver (x3)           ``port_rx``,             DDR capture on both port-clock edges, 16-entry
                             ``async_fifo``           asynchronous FIFO into ``CLK``, parity check,
                                                      fixed pop schedule
Alignment buffer (x3)        ``align_buffer``,        one write and one read per frame, read
                             ``sram_256x32``          ``delay`` crossings behind the write
Table lane (x3)              ``table_lane``,          three reads per frame, one per cell, address
                             ``sram_512x32``          ``{cell, code}``, output registered
Crossbar                     ``crossbar``             registers cells 0 and 1 of each lane (114 +
                                                      24 bits) and each cell's port presence beside
                                                      the trees; cell 2 comes from its lane's register
Group tree (x NUM_GROUPS)    ``group_tree``           sum of the group's energies and position of its
                                                      largest cell
Top-two select               ``top2_select``          the two largest present groups
Encoder and output           ``float_encode``,        float code of each shifted sum, 32-bit word,
                             ``output_tx``            DDR output on the forwarded clock; from release
                                                      1.1, each result dropped below the group
                                                      threshold
Ring                         ``ring_link``,           frame link on ``RING_CLK``, bridge, registers,
                             ``reg_bank``, ``mbist``  table access and March C- memory BIST
Clocking and test            ``clock_div3``,          ``OUT_CLK`` divider, clock muxes for test
                             ``clock_mux``,           mode, synchronisers
                             ``sync_2ff``,
                             ``reset_sync``,
                             ``reset_sync_edge``
============================ ======================== ================================================

The datapath uses each SRAM's functional port. Table loads and read-back
from the ring, and the memory BIST, use the BIST port (selected by
``A_BIST_EN``), so no multiplexer sits on the functional address path.
``A_BIST_EN`` comes from a register that changes only with the SRAM idle
three cycles before and after, which is more than the datasheet's one.
``A_DLY`` is tied to 1 on every SRAM, as the datasheet recommends.

Clocks and modes
----------------

======== ============================================ ========== ================================================
Clock    Source                                       Period     Domain
======== ============================================ ========== ================================================
CLK      pad, West                                    8.3167 ns  core, alignment, lanes, trees, encoder,
                                                      (40 ns in  registers, BIST
                                                      scan)
A_CLK    pad, West                                    24.9501 ns DDR capture and FIFO write of port A
B_CLK    pad, South                                   24.9501 ns as A_CLK, port B
C_CLK    pad, North                                   24.9501 ns as A_CLK, port C
RING_CLK pad, North                                   100 ns     ring link and transmitter
OUT_CLK  ``CLK`` divided by 3, 50% duty, edges 1, 4,  24.9501 ns DDR output stage, forwarded on the ``OUT_CLK``
         7 of ``CLK``                                            pad
======== ============================================ ========== ================================================

The port clocks come from the same machine clock as ``CLK`` but with an
unknown, drifting phase, so each is asynchronous to ``CLK`` and to the
others, and so is ``RING_CLK``. Every crossing between domains is a
two-flop synchroniser, a Gray-coded FIFO pointer or a toggle handshake with
held data. ``OUT_CLK`` is generated from the frame counter, so output
frames are locked to core frames. Its divider is a rising-edge and a
falling-edge flop joined by an OR gate, and the generated clock is defined
on that gate.

======= ============================================ ==========================================
Mode    Pins                                         Clocks timed
======= ============================================ ==========================================
func    ``TEST_MODE`` 0, ``SCAN_EN`` 0,              all, at the periods above
        ``BIST_MODE`` 0
bist    ``BIST_MODE`` 1, ``TEST_MODE`` 0,            as func; the BIST engine runs on ``CLK``
        ``SCAN_EN`` 0
scan    ``TEST_MODE`` 1, ``SCAN_EN`` 1               ``CLK`` at 40 ns, every register on ``CLK``
capture ``TEST_MODE`` 1, ``SCAN_EN`` 0               ``CLK`` at 40 ns, every register on ``CLK``,
                                                     no exception between the joined domains
======= ============================================ ==========================================

In test mode the clock muxes put every register on ``CLK``, and every
reset synchroniser passes ``RST_N`` straight through. ``BIST_MODE`` enters
the core through a synchroniser. Every register is scanned except the
first stage of each synchroniser. The flow's own constraints leave
``TEST_MODE`` and ``SCAN_EN`` free, so that clock tree building and hold
repair see the paths that the clock muxes join; the sign-off modes set them
by case analysis.

Resets
------

``RST_N`` is released through a reset synchroniser in each domain that it
clears: ``CLK``, the three port clocks and ``RING_CLK``. A port's soft
reset joins ``RST_N`` ahead of that port's two synchronisers, one on each
side of its FIFO. The receiver's parity, underrun and overrun events are
registered under the core reset alone, because a soft reset can start at
the edge that registers the last pop's event, one cycle before the
register bank counts it.

The ring bridge has a ``CLK`` half and a ``RING_CLK`` half, and both are
reset by ``RST_N`` and ``RING_RST_N`` together, so neither half can hold a
request that the other has forgotten. ``RST_N`` and ``RING_RST_N`` clear
the ring half at once. ``RST_N`` clears the core half at once too.
``RING_RST_N`` is caught at once by two flops that clear with no clock
running, and reaches the core half through a two-flop synchroniser at the
second or third ``CLK`` edge. The table and register strobes decoded from
the bridge's state therefore change only at ``CLK`` edges, and a ring reset
made while ``CLK`` is stopped still resets the core half once ``CLK``
starts. The core half's ready flag, which the ring half reads before it
takes a frame, falls as soon as the reset is caught. The ring half's held
request fields clear at once, so a request that the core half captures as
they clear must not act before that reset arrives. The core half therefore
waits two cycles in decode after each capture. Configuration and status
registers are reset by ``RST_N`` only. The minimum reset lengths are in
the interface document.

Pipeline and latency
--------------------

The core runs in frames of three ``CLK`` cycles, counted from reset by the
frame counter as phases 0, 1 and 2. Cycle P below is the phase-0 cycle of
a crossing's pop.

======================================================================= ======
Step                                                                    Cycles
======================================================================= ======
Second half captured and the word written into the FIFO, at the next    1.5
port-clock edge (12.47 ns)
Write pointer through the synchroniser: up to one cycle to its first    3
edge, then two stages
Start margin of 3 cycles and the wait for a frame boundary              5
Alignment write at the pop, read in the next cycle, read data           2
registered
Lane reads of cells 0, 1 and 2 in the next three cycles, each read's    4
data registered beside its SRAM
Group trees                                                             2
Top-two select                                                          2
Float encode into the word register                                     1
Word register to the next ``OUT_CLK`` rising edge                       1
That edge to the pin, through the divider and the pad                   0.5
Total                                                                   22
======================================================================= ======

The limit is 24 cycles. The two cycles left cover a transport register,
should the floorplan ask for one between the lanes and the trees. Cells 0
and 1 of each lane are registered again by the crossbar in phase 0, beside
the trees, and cell 2 goes from its lane's register to the trees. The
start margin of 3 cycles is what lets a port drift 16.6 ns later after it
starts without losing a crossing: the word is seen 3 to 5 cycles before
its pop, and the synchroniser can resolve one cycle either way.

The throughput is one crossing a frame at every stage. Each lane SRAM does
exactly three reads a frame, and each alignment SRAM one write and one
read, so the pipeline never stalls, whatever ``NUM_GROUPS`` is.

Size and area
-------------

``NUM_GROUPS`` sets the size, and 6 to 10 are allowed. The first synthesis
counted these logic cells (buffers, ties, pads and SRAMs left out), at the
slow corner, before scan:

========== ===========
NUM_GROUPS Logic cells
========== ===========
6          16,255
7          17,756
8          18,982
9          20,534
10         21,743
========== ===========

Ten groups come nearest the planned 29,000 cells, so ``NUM_GROUPS`` is 10.
The trees come out smaller than planned because the nine cells' pairwise
order is computed once and shared by all trees. The netlist of the first
full pass has 22,621 logic cells.

The plan's derivation for 29,000 cells gave a 1,600 um core: at 17 um2 a
cell with scan the logic takes about 0.49 mm2, which at the starting
utilization of 46% needs 1.07 mm2 of rows; the six SRAMs take 3 x 49,489 +
3 x 79,720 = 387,626 um2 and their 20 um halos about 0.15 mm2, so the L
needs about 1.61 mm2, and the keep-out takes 36% of the core. With the real
netlist the floorplan sizes the core from the cell area instead, and holds
it at its lower bound of 1,470 um, the least that fits the three SRAMs of
the south edge with rows between them. After scan and placement repair the
cells fill 49.7% of the rows of the L, and 47.0% of its free area with the
channels. The floorplan document gives the
derivation.

RTL freeze
----------

The RTL is frozen at commit d6f59e2, after the first pass from RTL to a
sealed GDS and a full sign-off run (run signoff_1 in the run records). A
later change of the RTL needs a reason from a report, a review or a failing
test, and its commit names that reason. Release 2.0's clock gates are such
a change, made for the power target of the low-power revision after the
power document's plan and its review. Release 3.0's changes to the lanes,
the alignment buffers, the crossbar and the group trees are made for its
timing margin of 0.832 ns, after the measurement and plan in its section
below and their review.

Release 1.1
-----------

Release 1.1 adds the register ``GROUP_THRESHOLD`` (0x61A, 23 bits, reset
0). A present group whose sum is below it does not qualify, and the two
results are the two largest qualifying groups. The compare sits in the
output stage on the two ranked results, so the pipeline, the latency and
the rate above are those of release 1.0. The RTL freeze above stands for
release 1.0. Release 1.1 was made as an ECO on release 1.0's routed
database, with its RTL change as a patch; its plan stands at its release
commit.

Release 1.3
-----------

Release 1.3 adds the lost-crossing flag ``STATUS[13]`` and reads the metal
revision 0x7CC002 in ``ID[31:8]``. The flag is set in the cycle after any
port's overrun event, also at a counter of 0xFFFF, and cleared by ``RST_N``
and by a write to any ``OVERRUNS`` register, where a set in the cycle of that
write wins. ``RING_RST_N`` and the port soft resets keep it. The slow control
polls ``STATUS``, so a lost crossing shows without reading the three
counters. The interface document gives the register and the same-cycle
outcome. Nothing else changes at the pins, in the pipeline or in the
latency. Release 1.3 was made by metal alone on release 1.2's routed
database, with its spare cells, and its RTL change was a second patch
applied after release 1.1's.

Release 2.0
-----------

Release 2.0 is the low-power revision, a new base-layer revision laid out
again from its RTL on release 1.3's floorplan, pads, SRAM sites and grid.
Both earlier RTL changes, the group threshold and the lost-crossing flag,
are part of the sources, and ``ID[31:8]`` reads 0x7CC100. Nothing else
changes at the pins or in the function, so the testbench of release 1.3
checks it unchanged.

Every register group of 8 or more flip-flops that loads on one enable is
clocked through a clock gate, the kit's ``sg13g2_slgcp_1`` behind the
wrapper ``clock_gate``, whose enable is every condition under which any
register of the group loads. Each datapath stage after the lanes loads in
the one frame phase in which its input is valid, so the pipeline and the
latency above stay as they are. The gate's test enable comes from
``SCAN_EN``, so that scan shift clocks every register and capture uses the
functional enables. The power document lists the 61 gates, their groups
and enables, and the saving that they aim at.

Release 3.0
-----------

Release 3.0 is the timing-margin revision, a new base-layer revision laid
out again from its RTL on release 2.0's floorplan, pads, SRAM sites and
grid. It closes every setup path with a tenth of the ``CLK`` period,
0.832 ns, in hand at the slow corner, beyond the 5% OCV and the 0.25 ns
uncertainty, which is the same as closing the core at 133.6 MHz
(7.485 ns). The chip still runs at 120.24 MHz, three cycles a crossing.
Sign-off's figure ``setup_slack_ns`` carries the margin as a goal, and the
timing document holds the clock-gating checks, the recovery checks and the
bounded crossings to the same 0.832 ns. Nothing changes at the pins but
``ID[31:8]``, which reads 0x7CC200, and the pipeline and the latency are
those of release 2.0.

Timing margin
~~~~~~~~~~~~~

The margin rests on the lane SRAM's read. The slow Liberty gives 6.38 to
6.52 ns from clock to output for the 512 x 32 macro, 6.85 ns with the
derate, so after the uncertainty and the margin a read has about 0.38 ns
for the capture register's setup, its wire and the skew between the macro
and that register. Release 3.0 therefore keeps these design rules:

- Every read port of a lane or alignment SRAM, the functional, BIST and
  table read-back alike, is captured in a register beside the macro's
  output pins, with no logic in between. The flow places these registers
  in the rows next to the SRAM, each near the pin that it captures
  (``flow/capture_place.tcl``). Cell 2 of each lane, which the crossbar
  register took straight from the SRAM until release 2.0, is registered
  by its lane in phase 0, and the crossbar registers cells 0 and 1. The
  alignment buffer registers the SRAM's tag, present and flagged bits and
  masks them after the register.
- No SRAM clock is advanced. Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` are
  on one clock net, which the flow sets after the tree is built, because
  the Liberty times ``A_DOUT`` from ``A_CLK`` alone and an advance of one
  pin would credit the BIST reads with time that they do not have. ``make
  sram-skew`` measures both pins' arrival and the capture registers' at
  every corner on the final layout, and fails on any difference between
  the two pins.
- Every datapath stage still loads in the one frame phase in which its
  input is valid, and every gate's enable is still its group's load
  condition.
- The die, pads, pinout, keep-out, grid and the SRAMs' sites and
  orientations are those of release 2.0.

Fixes are taken in this order, each only where the ones before it leave a
group under the margin: placement and sizing; RTL restructuring that adds
no cycle; at most one added datapath cycle, which would come with
``OUT_CLK``'s rising edge moved one ``CLK`` cycle later in the frame; a
multicycle path only where the frame's phase enables guarantee it, with a
written reason and a property that its source holds through the window in
every mode.

The measurement of release 2.0's layout (run margin_r2, on signoff_r2_1's
reports) found 124 endpoints under the margin, all at the slow corner of
``func`` and ``bist``, in two groups. The plan for each group follows the
order above.

=========================== ========= ======== ===================================================
Group                       Endpoints Worst    Fix
=========================== ========= ======== ===================================================
Lane SRAM reads             99        +0.363   Placement: each capture register beside its SRAM
                                               pin, cell 2 registered by its lane. No SRAM clock
                                               advanced.
Crossbar and group trees    25        +0.145   Sizing: setup repaired to 0.9 ns at every stage of
                                               the flow. RTL with no added cycle: the first stage
                                               keeps the sum in carry-save form and the second
                                               makes the carry-propagate add; one presence bit a
                                               cell in the crossbar register, to cut each bit's
                                               fan-out from 30 decodes to 10.
Alignment SRAM reads        0         +0.865   RTL with no added cycle: no logic between the SRAM
                                               and its register (the design rule above).
Every other group           0         +0.905   Sizing at the same repair margin.
=========================== ========= ======== ===================================================

An added cycle and multicycle paths are held in reserve, for a group that
these fixes leave under the margin.

The fixes of the first two kinds were enough, so release 3.0 adds no
cycle and no multicycle path. Every endpoint has at least 0.832 ns in
every mode and corner (run signoff_r3_2): setup +0.956 ns at the slow
corner, on a lane A read into its cell 2 register, and +0.968 ns on the
tree first stages, and hold +0.103 ns at the fast corner. The run record
of the release gives the figures before and after, group by group.

Latency under port drift
~~~~~~~~~~~~~~~~~~~~~~~~

The pop schedule is fixed when a port starts, so a port whose clock drifts
earlier after its start adds that drift to the latency, while one that
drifts later loses nothing until the 3-cycle start margin is used up. At
the slow corner the latency of release 3.1 at the pins is at most
186.73 ns on the longest paths (``make latency-ns``, run signoff_r31_4),
so a port may drift up to 12.8 ns earlier after its start before the
result passes the specification's 24 cycles (199.6 ns). This is the
release's drift allowance (release 3.0's was 12.5 ns, release 2.0's
12.1 ns). ``make
drift-latency`` drifts each port, and then all three, earlier by up to
13.1 ns after a reset at the worst port phase, which covers the allowance,
and shows that the latency grows by exactly the drift and that no crossing
is lost. A board whose port clocks can drift further
must reset the port, or the chip, to start the schedule again.

Release 3.1
-----------

Release 3.1 mends three faults of release 3.0 against the interface and is
laid out again from its RTL on release 3.0's floorplan, pads and grid.
Each port FIFO has 16 entries, so that a pop with up to 8 words held
always takes the oldest word, since the synchronised write pointer lags
the port's own by up to one port-clock period and the port may write
again in the pop cycle. The receivers' event flops take the core reset
alone, and the ring bridge's core half takes ``RING_RST_N`` at ``CLK``
edges (see Resets). Nothing else changes at the pins: ``ID[31:8]`` still
reads 0x7CC200, and the pipeline, the latency in cycles and the gate
phases are those of release 3.0.

The 624 added FIFO registers and the scan flops that replace them make the
netlist ask for more than the core's lower bound, so the core is sized
from the cells as they stand after the scan swap: 1,547 um, with the SRAMs,
channels and keep-out placed from its edges as before (the floorplan
document). Release 3.0's margin of 0.832 ns is still the goal, and run
signoff_r31_4 keeps it on every endpoint in every mode and corner: setup
+1.027 ns at the slow corner, on a lane A read into its capture register,
and +1.577 ns on the crossbar and group trees, and hold +0.104 ns at the
fast corner. Global placement is timing-driven, which keeps each tree's
first-stage registers near their logic in the larger core, and the
flow's wire estimates take each layer's capacitance from a fit of
sign-off's extraction (the floorplan document). The run records of
release 3.1 give the figures before and after.
