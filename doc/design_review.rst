Design review
=============

The plan was reviewed before design work began, and again later, by
reviewers who had only the requirements and the plan. Each finding below is
a concrete case worked through the plan that showed a fault. The fix is in
the specification (the interface document and the design plan), and the
last column names the bench run, assertion, check or sign-off item that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A port whose write pointer settles near the edge before a phase-0 pop
       is popped in one frame or the next at random. Popping only when not
       empty leaves the port one crossing late for good, and the landing frame
       changes from one reset to the next.
     - high
     - Fixed pop schedule from the first frame boundary after the first word
       is seen, then every frame. An empty pop gives an empty crossing with
       the error bit and counts an underrun without moving the schedule.
       Delays are set after each reset from the aligned tags.
     - ``latency`` (reset released at each CLK phase), ``drift``
   * - 2
     - Ring frames had no chip address, so on a ring of two chips a reply of
       the first is executed by the second as a request, and a table write
       reaches every chip.
     - high
     - Reply flag and 4-bit hop count. A chip forwards replies and requests
       whose hop is not 0 (decremented) and executes hop 0.
     - ``ring`` (second chip modelled on ``RING_DOUT``, hops 0 and 1)
   * - 3
     - A DDR output launched from ``CLK`` pairs the ``CLK`` launch at
       8.317 ns with the ``OUT_CLK`` fall at 12.475 ns and requires -1.34 ns
       on all 16 bits.
     - medium
     - The last output stage runs on the forwarded divided clock, bits 31:16
       on its rising and 15:0 on its falling edge. No exception is needed.
     - ``func`` output timing at both corners; every bench run samples both
       halves against ``OUT_CLK`` edges
   * - 4
     - ``RST_N`` alone with an odd frame count made the ``CLK`` half of the
       ring bridge replay the last frame, and a frame arriving during
       ``RST_N`` was executed after release.
     - high
     - Both halves of the bridge are reset together, each by its own reset
       or the other's synchronised one. No frame is taken while either is in
       reset.
     - ``reset`` (each reset alone in mid-frame, access in the first cycle
       after release)
   * - 5
     - With ``run`` at 1, starting BIST switched ``A_BIST_EN`` at an
       arbitrary edge, against the datasheet, and March patterns reached the
       trees.
     - medium
     - BIST and table access are refused unless ``run`` is 0. ``BIST_MODE``
       is synchronised. ``A_BIST_EN`` changes only with the SRAM idle a cycle
       before and after. Tables are reloaded after BIST.
     - ``bist`` (refusals while running); assertion on ``A_BIST_EN``
       changes
   * - 6
     - A frame cut by the end of ``RING_RST_N`` was decoded one bit late, so
       a shifted write could land on another register.
     - medium
     - After its reset the receiver waits for 64 idle bits. Frames carry a
       parity bit, and a frame with bad parity is refused.
     - ``ring`` (frames started in each of the first bit times after
       ``RING_RST_N``, a flipped bit)
   * - 7
     - Scan mode times the functional crossings as paths of one clock. Each
       Gray pointer wire into a synchroniser had about 0.1 ns of hold slack at
       the fast corner, and the flow never repaired it.
     - medium
     - The flow's constraints leave ``TEST_MODE`` and ``SCAN_EN`` free, so
       that tree building and hold repair see these paths. Sign-off modes set
       them by case analysis.
     - ``scan`` hold at the fast corner
   * - 8
     - SRAMs turned by 90 degrees on the West edge put their Metal4 supply
       bars parallel to the horizontal Metal5 straps, leaving three SRAMs
       unconnected.
     - high
     - SRAMs keep R0, MX, MY or R180.
     - floorplan check in CI (macro orientation); sign-off macros and grid
   * - 9
     - On a 2,400 um die the 22 pads of 80 um fill each side exactly, leaving
       no room for the fillers that supply pads need beside them.
     - high
     - An I/O filler on each side of every supply pad; the die grows to
       about 2,420 um.
     - DRC of the pad ring with the kit's deck
   * - 10
     - A port that starts with its word seen one cycle before the pop and
       then drifts 9 ns later underruns at every pop. With a read pointer
       that stays at an underrun, the port is then one crossing late for
       good; with one that moves, every later crossing is empty.
     - high
     - Start margin of 3 cycles, which covers 16.6 ns of drift later. At an
       underrun the read pointer moves on (signed occupancy), so an isolated
       late word is lost and the next one lands in its own frame. Worst
       latency 22 cycles.
     - ``drift``
   * - 11
     - A chip reset in the middle of forwarding a frame stops sending at the
       idle level. The next chip reads the rest as zeros, and about half of
       the cut points pass a single parity bit, so it executes a truncated
       write.
     - high
     - Every frame ends with a stop bit of 1. A frame without it is neither
       executed nor forwarded. A transmitter in reset sends only 0.
     - ``ring`` (truncated frames)
   * - 12
     - Scan capture (``TEST_MODE`` 1, ``SCAN_EN`` 0) puts every register on
       ``CLK`` with its functional input. Paths between the domains that the
       clock muxes join are timed in no mode, so hold misses between the
       joined trees would pass sign-off.
     - medium
     - A timing mode ``capture`` with ``CLK`` at 40 ns, at both corners,
       with no exceptions between the joined domains.
     - ``capture`` mode timing
   * - 13
     - ``RST_N`` in the middle of a table write switches ``A_BIST_EN`` and
       the access controls in an active cycle, against the datasheet, so the
       SRAM contents are no longer guaranteed. A behavioural SRAM model keeps
       them and passes.
     - medium
     - The tables are undefined after ``RST_N``, and must be loaded again
       before ``run`` is set.
     - specification (Tables, Resets); the bench reloads after every
       ``RST_N``
   * - 14
     - A data bit flipped on the way into the first chip of a request with
       hop 1. Recomputing the parity over the outgoing frame at the hop
       decrement hides the error, and the second chip writes the wrong value
       with good status.
     - medium
     - A forwarded frame's parity bit is the received one, inverted only
       when the decrement changes the hop count's parity.
     - ``ring`` (flipped bit at hop 1 replied as bad parity by the second
       chip)

Group threshold ECO
-------------------

The plan of the group threshold ECO (release 1.1) was reviewed before the
patch was written, by a reviewer who had no part in it and had the plan,
the specification and the frozen RTL. Findings 15 to 21 are that review's.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The plan gave the threshold flops the ring bridge's reset, which
       ``RING_RST_N`` alone also asserts. With a threshold of 0x001000 and
       groups of sums 0x000800 and 0x002000, a 200 ns ``RING_RST_N`` pulse
       clears the threshold, and every later word reports the smaller group
       again, although the interface says that ``RING_RST_N`` leaves the
       registers alone.
     - high
     - The flops take the core reset of the reply register beside them, and
       the interface states that only ``RST_N`` resets the threshold.
     - ``threshold`` (threshold kept over ``RING_RST_N`` and a soft
       reset); four-state reset test on the ECO netlist
   * - 16
     - The plan put all 23 flops on chain 6, which grows from 181 to 204
       registers. The shift test stops before simulating when chain lengths
       differ by more than one, and a tester load grows by 22 cycles.
     - high
     - Each new flop goes to the shortest chain: 13 chains of 183 and 3 of
       182, each group inserted ahead of the rising-edge register nearest the
       reply register.
     - shift test on the ECO netlist
   * - 17
     - The estimate of nets routed again (240, bounded at 360) is below the
       plan's own count: at least 220 new nets, 51 old next-state nets, 69
       sum and write-data nets, 22 decode inputs and 4 more, 366 in all.
     - medium
     - Estimate counted by group, about 420, and the goal set at 600.
     - ``goals`` of the ECO configuration
   * - 18
     - The gating table had no load term. The word register's next-state
       net already holds the word between loads, so gating it alone rewrites
       the held word in the phase-1 cycle from the next crossing's ranking:
       location 18 goes out as 19, at a threshold of 0 too.
     - low
     - The gate forces a result to no group only in phase 2 (the ECO logic
       had the term, the plan's table did not).
     - equivalence of the ECO netlist with the patched RTL; ``threshold``
   * - 19
     - Placing every new cell at the centre of its pins puts the compares
       halfway between the threshold register and the top-two registers,
       about 0.5 mm from where the plan's table and its timing argument put
       them.
     - low
     - The flops and clock leaves are placed beside the reply register, and
       the other new cells from the old cells that they read, so the
       compares sit at the top-two registers.
     - ``slack`` of the ECO configuration
   * - 20
     - The cell counts did not add up: +340 logic cells already include the
       23 registers, and the parts table summed to 199, not 220.
     - low
     - Counts restated, with the logic between registers counted from its
       own synthesis.
     - the plan's estimate table
   * - 21
     - The write rule referred to a word's first ``OUT_DATA`` edge, which is
       not visible when a word's first half equals the previous word's
       second half: the first change can come 12.5 ns late.
     - low
     - The rule refers to the ``OUT_CLK`` rising edge that launches the word.
     - ``threshold`` (mid-traffic write)

Lost-crossing flag by metal alone
---------------------------------

The plan of release 1.3 (the lost-crossing flag and the metal revision,
made on release 1.2's spare cells) was reviewed before the first edit, by
a reviewer who had no part in it and had the requirements, the change and
the project's files, and the plan's first edit list was reviewed again by
a second reviewer before the release's sign-off. Findings 22 to 26 are the
first review's, 27 to 29 the second's.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Clock leaves, reset and scan-enable nets are built to 8 loads, the
       library's limit, and a metal-only change can create no buffer. The
       flag's flip-flop on a leaf that already has 8 sinks gives 9 and fails
       the electrical check.
     - high
     - The plan lists the load count of every net that the edit taps before
       the edit and takes only nets with 7 loads or fewer (the clock leaf
       has 7, the reset net 4, the scan-enable net 2); no spare buffer
       splits a clock or reset net.
     - the plan's tap table; ``electrical`` of the release 1.3
       configuration
   * - 23
     - The chains are 182 and 183 long and the shift test fails on a spread
       beyond one; it and the spare check take every spare flip-flop as
       tied and chainless, and a used gate whose output reaches an ``SCD``
       pin fails the spare check.
     - high
     - The flag is stitched by metal into chain 13 (182), between two
       rising-edge registers, through the cluster's ``buf_4`` where the link
       is long, and both checks take the plan's list of used spares.
     - shift test and spare check on release 1.3, each with its planted
       layouts (a used flop left out of the chains, one in a chain of 183,
       an unlisted gate on a scan link, a listed cell that is no spare)
   * - 24
     - ``STATUS[13]`` and ``ID[9:8]`` change the next value of
       ``reply_data[13]``, ``[9]`` and ``[8]``, in the path family of the
       chip's worst setup slack (``run`` to ``reply_data[19]``, +0.199 ns),
       with fixed drive-1 spares up to 120 um away and no resizing.
     - high
     - The terms join on the read multiplexer's data side, on nets that no
       bridge control reaches, found by simulation of the routed netlist;
       the plan estimates the slack at each join on release 1.2's
       extracted wires before the edit. Bit 8 needs no cell: the ID decode
       input of one term of its read tree is tied low.
     - the plan's slack estimate; ``slack`` of the release 1.3
       configuration in ``func`` and ``bist``
   * - 25
     - The router routes every changed net whole, tie nets on Metal4 and
       Metal5 included, and without a diode its only antenna fix is a layer
       change, so a frozen hold on Metal4 or Metal5 fails for the router's
       reasons.
     - medium
     - ``[frozen]`` holds the base layers and TopVia1, TopMetal1, TopVia2
       and TopMetal2; the plan estimates the changed area of Metal1 to
       Metal5 and their vias, and the edit runs no antenna repair.
     - ``frozen`` of the release 1.3 configuration; the mask comparison
       with its planted GDS
   * - 26
     - With the clear winning, an overrun of one port in the cycle of a
       write to another port's ``OVERRUNS`` register vanishes from the only
       bit that the slow control reads.
     - medium
     - The set wins: the flag can read 1 while every counter reads 0, as
       the interface document says.
     - bench case of an overrun in the cycle of the write
   * - 27
     - The patch changed only the RTL: the model still read ``ID`` as
       0x7CC001 and ``STATUS`` without bit 13, so ``reset_chip`` and
       ``ring`` fail on the new ``ID`` and no run sets, reads or clears
       the flag.
     - high
     - The patch carries the model and the bench: ``ID_CODE`` 0x7CC002,
       the flag in the model with the set winning, and the
       ``lost_crossing`` cases, each seen to fail on a planted RTL.
     - ``lost_crossing`` and ``registers``; the bench and mutant checks of
       the release 1.3 configuration
   * - 28
     - The estimate timed setup alone. The flag's D and scan paths, the
       1.4 mm scan link and the eighth sink of the clock leaf were not
       estimated for hold at the fast corner.
     - low
     - The estimate also runs at the fast corner for hold, with a row for
       the scan pin that moves.
     - the plan's hold estimate; hold of the release 1.3 configuration
   * - 29
     - The edit checked that no cell was added, moved or resized only
       before the route, so a diode or cell added by the router would pass
       the script.
     - low
     - The check runs again after the route and the antenna check.
     - ``make metal-edit``; ``frozen`` (placement, base layers)

Clock gating of release 2.0
---------------------------

The plan of release 2.0 (the clock gates, laid out again from the RTL) was
reviewed before the RTL was changed, by a reviewer who had no part in it
and had the requirements, the plan and the released project's files. It
worked the gating through the RTL, the bench and the kit's Liberty.
Findings 30 to 34 are that review's.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The memory BIST engine gated on "running" never starts: the start
       is a one-cycle pulse of a ring write, in which ``active`` is still
       0, so the gate stays shut. Gated on ``active`` alone, the drain of
       the last compares freezes, busy stays 1 and every table access is
       refused until ``RST_N``.
     - high
     - The engine's enable is the start pulse, running, or the drain not
       empty (``start || busy``), and the start term comes straight from
       the write, unregistered.
     - ``bist`` run on the RTL and in gate simulation; the memory fault
       bench with a planted fault in each SRAM
   * - 31
     - A status counter gated on its event keeps its value when the slow
       control clears it in a cycle without an event. The lost-crossing
       flag, one flip-flop, would lose a clear by another port's
       ``OVERRUNS`` write the same way.
     - high
     - Each counter's enable is its clear, or its event below the top
       count. The flag is under 8 bits and keeps its hold multiplexer.
     - ``parity``, ``drift`` and ``registers`` runs (counter clears and
       the flag)
   * - 32
     - The port FIFO storage is the DDR capture stage. A gate there puts
       its delay (0.09 to 0.14 ns at the fast corner) into the capture
       clock of 104 port registers and not of the ``first_half``
       registers, against a port hold slack of +0.165 ns; a register ahead
       of the FIFO would add a frame and take the latency to 24.53 cycles.
     - medium
     - The port receivers and their FIFO storage stay ungated.
     - port hold at the fast corner in sign-off's timing; ``latency`` run
   * - 33
     - The first power estimate took 3.8 uW a flip-flop for the clock pin
       alone, more than the 3.56 uW average of all register power, and
       promised a target that the Liberty does not support.
     - medium
     - The estimate is derived from the slow Liberty (0.01756 pJ a cycle
       with the data held) and the RTL's counts, the BIST read captures
       are gated, and the target is 50.5 mW (the power document).
     - sign-off's ``power_mw`` goal at the peak workload, against the
       power document group by group
   * - 34
     - The stages after the lanes load in every cycle in release 1.3, and
       one shared phase for them would break the top-two select, which
       takes the sums a cycle after the ranking.
     - low
     - Each stage loads in the one phase in which its input is valid:
       crossbar 0, cell ranking and tree stage 1 phase 1, tree stage 2
       phase 2, top-two ranking 0, top-two result 1, encoder word 2.
     - ``latency``, ``workload`` and ``ranking`` runs; the strict load
       measurement (run activity_2), in which no register changes with its
       gate shut

Timing margin of release 3.0
----------------------------

The plan of release 3.0 (every setup path with 0.832 ns in hand, laid out
again from the RTL) was reviewed before the RTL was changed, by a reviewer
who had no part in it and had the requirements, the plan and the kit's
Liberty. It worked the margin through the pipeline, the latency budget, the
clocks and the SRAM timing, and recomputed the plan's figures (0.832 ns,
7.485 ns, a derated lane read of 6.85 ns, 0.38 ns left after it). Findings
35 to 37 are that review's. It also found these budgets to hold: the
clock-gate enables with about 6.3 ns at the margin, each output half with
about 6.98 ns, the recovery paths and bounded crossings, the alignment
SRAM's read with about 1.7 ns left, SRAM input hold with an advanced SRAM
clock, fast-corner hold on the read path (2.30 ns minimum clock to output)
and scan shift at 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - One added register costs three cycles, not one. The stages load
       back to back (crossbar in phase 0, tree stages in 1 and 2, top-two
       ranking 0, result 1, encoder word 2), the output register loads on
       ``OUT_CLK``'s rising edge once a frame, and the pop is fixed at
       phase 0. With a register added and each later stage one phase
       later, the encoder word loads on the edge at which ``OUT_CLK``
       rises and waits a frame: 24.53 cycles on the bench, about 212.4 ns
       at the pins.
     - high
     - Fixes that add no cycle come first. An added cycle would come with
       ``OUT_CLK``'s rising edge moved one ``CLK`` cycle later in the
       frame, for one cycle in all (22.53 cycles, about 195.8 ns). Release
       3.0 adds none: the margin came from placement, sizing and a
       restructured tree stage (the design plan's release 3.0 section).
     - ``latency`` run (21.53 cycles); ``make latency-ns`` on the final
       layout
   * - 36
     - The latency grows by however far a port drifts earlier after its
       start, since the pop schedule never moves, and the bench measures
       only at fixed phases after a reset. Release 2.0 leaves 12.1 ns of
       such drift at the slow corner before the pins pass 199.6 ns; one
       added cycle would leave about 3.8 ns, so a 4 ns drift of ``A_CLK``
       after a worst-phase reset would break the limit.
     - medium
     - The design plan states the release's drift allowance, the
       difference between 24 cycles and the latency that ``make
       latency-ns`` gives at the pins. A bench run drifts each port
       earlier after a worst-phase reset.
     - ``make drift-latency`` (bench ``tcc_drift_latency_tb``); the
       allowance against ``make latency-ns``
   * - 37
     - A BIST or read-back read has no timing arc of its own: the Liberty
       times ``A_DOUT`` from ``A_CLK`` alone, and ``A_BIST_CLK`` has only
       input checks. An ``A_CLK`` advanced apart from ``A_BIST_CLK``
       gives BIST reads credit that they do not have (about 0.53 ns of real
       margin against 0.832 ns while sign-off passes). The advance is also
       paid on ``A_MEN``, ``A_WEN``, ``A_REN`` and their BIST versions,
       whose setup is +0.31 to +0.97 ns at the slow corner.
     - medium
     - Each SRAM's ``A_CLK`` and ``A_BIST_CLK`` are on one clock net, set
       by the flow after the tree is built, and no SRAM clock is advanced
       in release 3.0, so the control inputs keep their launch registers
       where placement puts them.
     - ``make sram-skew`` (both pins' arrival at every corner, fails on a
       difference) and its failing case; sign-off's ``bist`` timing

Mends of release 3.1
--------------------

The change of release 3.1 (a 16-entry port FIFO, the receivers' event
flops on the core reset, and the bridge's core half taking ``RING_RST_N``
at ``CLK`` edges with a two-cycle decode wait) was reviewed after its first
RTL commit, by a reviewer who had no part in it and had the requirements,
the plan, the interface and that RTL. It worked each reset and each
synchroniser through cycle by cycle, either way of resolving, and ran
short simulations of its cases. Findings 38 to 41 are that review's. It
also found these to hold while ``CLK`` runs: a request captured as the ring
half's fields clear never acts before the core half's reset (the 8 ns
bound on the reset pins keeps both within a ``CLK`` cycle of each other),
release of either reset with both toggles at 0, at most 10 words seen by
any pop and the signed 6-bit comparisons, no spurious event during or at
the end of a soft reset, and the decode wait's 16.6 ns, well inside the
reply limit of 16 ``RING_CLK`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - With ``CLK`` stopped through a ``RING_RST_N`` pulse, a core half that
       takes the pin only as data at ``CLK`` edges is never reset. When
       ``CLK`` starts again it sees its acknowledge differ from the cleared
       request toggle and takes the ring half's fields as a request: a frame
       with hop 1 being forwarded, a write of ``PORT_RESET`` = 7 for the
       next chip, set this chip's three soft resets.
     - high
     - Two capture flops clear at once on either reset pin, even with no
       clock, and two retiming flops cleared by ``RST_N`` alone pass the
       reset to the core half at the second or third ``CLK`` edge
       (``reset_sync_edge``).
     - ``make reset-fifo``, run ``ring_reset_stopped``
   * - 39
     - With ``CLK`` stopped through a ``RING_RST_N`` pulse, the core half's
       ready flag stays 1, so the ring half takes the next request for this
       chip, answers it at once with the previous reply from the stale
       acknowledge, and the write is never executed.
     - medium
     - The ready flag is cleared by the capture flops at once and set again
       one cycle after the core half's own reset ends. It reaches only the
       ring half's synchroniser.
     - ``make reset-fifo``, run ``ring_reset_stopped``
   * - 40
     - No run of the locked bench fails with any one of the three mends
       taken back: the drift run stops checking while a port passes through
       8 words held, and no run cuts a soft reset or a ring reset into the
       cycle at stake.
     - medium
     - A bench of its own drifts a port to the overrun with every word
       checked, steers a soft reset into each frame phase of a pop's event,
       and cuts ``RING_RST_N`` into every decode and access state with a
       monitor of the strobes between edges. Each of its runs fails on
       release 3.0's RTL.
     - ``make reset-fifo`` in CI, runs ``fifo_depth``,
       ``soft_reset_count`` and ``ring_reset_cut``
   * - 41
     - A reset that asserts at a ``CLK`` edge reaches the table SRAM
       enables, the gate enables and the register inputs only through the
       registers' clear-to-output arcs, which the timer leaves out by
       default. Only the release (recovery) was timed, so the claim that
       these strobes settle within the cycle rested on nothing.
     - low
     - A script times the paths from the bridge's reset and the soft resets
       through the registers that they clear, with the clear arcs on, at
       the margin for setup and 0 for hold.
     - ``make reset-assert`` and ``make reset-assert-case`` in ``make
       signoff``
