Runs
====

Each row is a run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) in the functional mode, with ideal clocks up to
placement, from ``make flow-place-timing``; hold is at the fast corner from
route_1 on. Routed runs give sign-off's figures where the run was signed
off, and otherwise those of ``make flow-route-timing``. Overflow is that of
global route after its repairs (GRT) or of global placement (GPL). Cells
are the logic cells of the synthesised netlist (buffers, ties, pads and
SRAMs left out), and area the standard-cell area of the final DEF without
fill, as sign-off's ``cell_area_um2`` reports it. n/r: not reported by that
run.

=============== ================================ ========= ========= ======== ========= ==== ============ ======= =========
Run             Change                           Stage     WNS (ns)  TNS (ns) Hold (ns) DRC  Overflow     Cells   Area
                                                                                                                  (um2)
=============== ================================ ========= ========= ======== ========= ==== ============ ======= =========
place_1         first full-size netlist,         3_5       -1.764    n/r      n/r       n/r  GPL 0.0997   22,349  n/r
                NUM_GROUPS 10
place_2         3-operand final add in the trees 3_5       -2.174    n/r      n/r       n/r  GPL 0.0997   22,396  n/r
place_3         add split across both tree       3_5       -6.909    -25.242  -0.042    n/r  GPL 0.0990   n/r     n/r
                stages, synthesis for speed
                with a 1 ns margin
place_4         post-place timing repair         3_6       +0.422    0.000    +0.084    n/r  GPL 0.0990   n/r     n/r
place_5         scan links bounded as crossings  3_6       +0.151    0.000    +0.084    n/r  GPL 0.0990   22,621  n/r
route_1         clock tree to sealed GDS, from   final     +0.263    0.000    +0.023    0    GRT 15 edges 22,621  n/r
                place_5
place_6         elbow spread (density 0.1 above  3_6       +0.370    0.000    +0.086    n/r  n/r          22,621  n/r
                the least), port and ring
                clocks cut from OUT_CLK_PORT in
                the flow
signoff_1       full sign-off of the sealed GDS  final     +0.409    n/r      -0.018    33   GRT 18 edges 22,621  440,065
                of place_6's flow; scan -0.247
route_2         strong ends on the balance       final     +0.291    n/r      +0.122    n/r  n/r          22,621  442,342
                chains, repair on the routed
                layout; sign-off slack, clocks
                and electrical only
route_3         pad links as fingers of at most  final     +0.317    0.000    +0.123    n/r  GRT 21 edges 22,621  442,345
                28 um; sign-off slack, clocks
                and electrical only
signoff_2       full sign-off of route_3's       final     +0.317    0.000    +0.123    27   GRT 21 edges 22,621  442,345
                sealed GDS; no front-end fill
signoff_3       front-end fill in the GDS; full  final     +0.317    0.000    +0.123    0    GRT 21 edges 22,621  442,345
                sign-off with --record
signoff_4       full sign-off after the rows     final     +0.317    0.000    +0.123    0    GRT 21 edges 22,621  442,345
                were removed: SIGNOFF OPEN
scan_order      falling-edge registers at the    final     -0.076    -0.076   +0.114    n/r  GRT 168      22,621  447,456
                chain heads; sign-off slack                                                  edges
                only
route_4         no rows in the channel beside    final     +0.441    0.000    +0.120    n/r  GRT 0        22,621  n/r
                lane A, functional setup repair
                on the routed layout
route_6         route_5 with the bond pads 5 um  final     n/r       n/r      n/r       n/r  GRT 1 edge   22,621  n/r
                out and bridged: final
                extraction refused (RCX-0577)
route_5         channel, scan order and repair   final     +0.514    0.000    +0.141    n/r  GRT 0        22,621  438,784
                margins 0.5 and 0.08 ns
signoff_5       full sign-off of route_5 on a    final     +0.514    0.000    +0.123    0    GRT 0        22,621  438,818
                clean checkout: slew on an SRAM
                pin 0.726 of 0.595 ns
signoff_6       SRAM input drivers kept by the   final     +0.514    0.000    +0.123    0    GRT 0        22,621  438,818
                hold pass; clean checkout,
                --record: SIGNOFF OPEN
signoff_7       release 1.0, clean checkout of   final     +0.514    0.000    +0.123    0    GRT 0        22,621  438,818
                fd58a77: SIGNOFF OPEN; release
                bars: FAIL on the tool: row
eco_1           group threshold ECO on           final     -3.590    -94.326  n/r       n/r  incremental  22,961  n/r
                signoff_7's layout, logic built
                for area (repair-pass figures)
eco_2           logic built for speed, wires     final     +0.503    0.000    +0.126    n/r  incremental  22,961  n/r
                buffered every 400 um
eco_3           no wire-length limit; sign-off   final     +0.508    0.000    +0.123    0    incremental  22,961  443,305
                of layout, logic and timing
eco_4           old cells held in the edit       final     +0.503    0.000    +0.126    n/r  incremental  22,961  443,323
eco_5           untouched nets held in the       final     +0.507    0.000    +0.126    n/r  incremental  22,961  n/r
                route, no global-route antenna
                repair
eco_6           old cells held through the       final     +0.504    0.000    +0.126    n/r  incremental  22,961  n/r
                repair passes
eco_7           functional pass at 0.2 ns        final     +0.205    0.000    +0.126    n/r  incremental  22,961  n/r
signoff_8       release 1.0 rebuilt by make      final     +0.514    0.000    +0.123    0    GRT 0        22,621  438,818
                signoff on a clean checkout of
                bb047d5: SIGNOFF OPEN
signoff_eco_1   release 1.1, the ECO of the      final     +0.205    0.000    +0.123    0    incremental  22,961  443,307
                same make run: SIGNOFF OPEN
decap_trial     decap cells as the platform's    final     n/r       n/r      n/r       0    n/r          22,961  n/r
                fill on release 1.1's layout;
                Metal1, Via1 and sign-off DRC
spare_dev_1     spare and decap edit on          final     +0.181    0.000    +0.124    0    incremental  22,961  460,997
                signoff_eco_1's layout, tie
                nets routed without timing
spare_dev_2     tie nets routed with the slow    final     +0.199    0.000    n/r       n/r  incremental  22,961  n/r
                corner loaded (OpenROAD's
                extraction)
signoff_9       release 1.0, make signoff on a   final     +0.514    0.000    +0.123    0    GRT 0        22,621  438,818
                clean checkout of a1afd2d:
                SIGNOFF OPEN
signoff_eco_2   release 1.1 of the same run:     final     +0.205    0.000    +0.123    0    incremental  22,961  443,307
                SIGNOFF OPEN
signoff_spare_1 release 1.2 of the same run:     final     +0.199    0.000    +0.124    0    incremental  22,961  460,997
                SIGNOFF OPEN; its scan shift
                stopped make (spare flops)
signoff_10      make signoff on a clean          final     +0.514    0.000    +0.123    0    GRT 0        22,621  438,818
                checkout of 89e908a, release
                1.0: SIGNOFF OPEN
signoff_eco_3   release 1.1 of the same run:     final     +0.205    0.000    +0.123    0    incremental  22,961  443,307
                SIGNOFF OPEN
signoff_spare_2 release 1.2 of the same run:     final     +0.199    0.000    +0.124    0    incremental  22,961  460,997
                SIGNOFF OPEN, every own check
                passed or open on its row
drop_rise       release 1.2's drop rise on VDD:  final     n/r       n/r      n/r       n/r  n/r          22,961  460,997
                the solver's rails under decap
                pins; without them 3.183 mV
metal_dev_1     release 1.3 edit as first        final     n/r       n/r      n/r       0    incremental  22,961  460,997
                planned: the scan link's buffer
                moved, equivalence no verdict
metal_dev_2     release 1.3 edit with the scan   final     +0.181    0.000    +0.124    0    incremental  22,961  460,997
                pin moved alone, sign-off of
                the layout; old bench failed
signoff_11      make signoff on a clean          final     +0.514    0.000    +0.123    0    GRT 0        22,621  438,818
                checkout of 087e942, release
                1.0: SIGNOFF OPEN
signoff_eco_4   release 1.1 of the same run:     final     +0.205    0.000    +0.123    0    incremental  22,961  443,307
                SIGNOFF OPEN
signoff_spare_3 release 1.2 of the same run:     final     +0.199    0.000    +0.124    0    incremental  22,961  460,997
                SIGNOFF OPEN; its spare check
                stopped make (stale rows)
signoff_metal_1 release 1.3 of the same run:     final     +0.181    0.000    +0.124    0    incremental  22,961  460,997
                SIGNOFF OPEN, 32 nets routed
                again, base and grid masks
                equal
route_r2_1      release 2.0: gated RTL, spare    final     +0.145    0.000    +0.097    n/r  GRT 0        20,756  446,794
                clusters and decap cells by the
                flow, tie nets on Metal2
signoff_r2_1    full sign-off of route_r2_1:     final     +0.145    0.000    +0.097    0    GRT 0        20,756  446,794
                FAIL on the record alone
signoff_r2_2    make signoff on a clean          final     +0.145    0.000    +0.097    0    GRT 0        20,756  446,794
                checkout of e6db927, --record:
                SIGNOFF OPEN
route_r3_1      release 3.0: restructured RTL,   final     +0.622    0.000    n/r       n/r  n/r          20,872  n/r
                capture registers beside the
                SRAMs, repair margin 0.9 ns
                (+0.919 at global route)
route_r3_2      port pins' false path to CLK     final     +0.571    0.000    -0.079    n/r  n/r          20,872  n/r
                left out of the flow's SDC                                    (slow)
route_r3_3      false path kept for the port     final     +0.566    0.000    +0.103    n/r  GRT 0        20,872  n/r
                receivers alone
route_r3_4      routed repair to 0.95 ns         final     +0.956    0.000    +0.103    n/r  GRT 0        20,872  n/r
signoff_r3_1    sign-off of route_r3_4: timing,  final     +0.956    0.000    +0.103    n/r  GRT 0        20,872  461,569
                layout, logic and goals
signoff_r3_2    make signoff on a clean          final     +0.956    0.000    +0.103    0    GRT 0        20,872  461,569
                checkout of 3f698bb, --record:
                SIGNOFF OPEN
signoff_r3_3    signoff run --release on the     final     +0.956    0.000    +0.103    0    GRT 0        20,872  461,569
                same layout at e30ef81: SIGNOFF
                FAIL on the tool: item alone
gds_r31_1       16-entry FIFOs (0c93768):        3_5       n/r       n/r      n/r       n/r  n/r          n/r     n/r
                placement hung in the spare
                planner
route_r31_1     9a858cc, core 1,487 um           final     +0.959    0.000    +0.106    n/r  GRT 0        n/r     n/r
signoff_r31_1   sign-off of route_r31_1, lock    final     n/r       n/r      n/r       n/r  GRT 0        n/r     n/r
                to crossings, then stopped
place_r31_1     core sized for the scan flops,   3_6       +0.941    0.000    +0.105    n/r  n/r          n/r     n/r
                1,547 um (side build)
signoff_r31_2   make signoff on a clean          final     +0.541    0.000    +0.081    4    GRT 0        23,885  533,956
                checkout of a976ed5, --record:
                SIGNOFF FAIL (goal, fill)
drc_r31_3       sign-off's DRC alone on          final     n/r       n/r      n/r       0    n/r          23,885  n/r
                signoff_r31_2's layout with
                4f449b9's fill: passed
grt_r31_1       setup repaired to 1.2 ns before  5_1       +0.765    0.000    +0.132    n/r  GRT 0        23,885  n/r
                the route (side build); not
                taken
route_r31_2     wire capacitance fitted to       5_route   +0.903    0.000    n/r       n/r  GRT 0        23,885  n/r
                sign-off's extraction (side
                build, flow's extraction)
route_r31_4     timing-driven placement alone    5_route   +0.856    0.000    n/r       n/r  GRT 0        23,885  n/r
                (side build, flow's extraction)
route_r31_3     both (side build, flow's         5_route   +0.922    0.000    n/r       n/r  GRT 0        23,885  n/r
                extraction)
route_r31_5     make gds of 109c55c: both, and   final     +1.027    0.000    +0.120    n/r  GRT 0        23,885  n/r
                the spare plan over every row
signoff_r31_3a  make signoff on a clean          final     +1.027    0.000    +0.104    1    GRT 0        23,885  534,016
                checkout of b5a2b6a: SIGNOFF
                FAIL (M2Fil.h, 24.761%)
ci_r31_4        CI on b5a2b6a: passed in 32 min  3_6       n/r       n/r      n/r       n/r  n/r          23,885  n/r
                beside the sign-off
ci_r31_5        CI on f4b05c5: passed in 30 min  3_6       n/r       n/r      n/r       n/r  n/r          23,885  n/r
                beside the sign-off
kit_density_r31 the kit's density deck on the     final     n/r       n/r      n/r       0    n/r          23,885  n/r
                GDS of f4b05c5's fill: passed
signoff_r31_4   make signoff on a clean          final     +1.027    0.000    +0.104    0    GRT 0        23,885  534,016
                checkout of f4b05c5, --record:
                SIGNOFF OPEN (tool: row)
=============== ================================ ========= ========= ======== ========= ==== ============ ======= =========

The eco runs edit signoff_7's routed layout and route only the changed nets
incrementally, so they have no global-route overflow figure. Their timing
is that of the repair passes on OpenROAD's extraction (slow corner for
setup, fast for hold) unless sign-off timed them (eco_3 and signoff_eco_1).

DRC counts are the markers of sign-off's deck of the kit. The router
reported no violation on any routed run.

The records of the runs are in ``place.rst``, ``route_1.rst``,
``signoff_1.rst``, ``route_2.rst``, ``signoff_2.rst`` (route_3 and
signoff_2), ``signoff_3.rst`` (signoff_3 and signoff_4),
``scan_order.rst``, ``route_4.rst`` (route_4 to route_6, the global-route
overflow), ``signoff_5.rst`` (signoff_5 and signoff_6), ``release_1.rst``
(signoff_7 and the release bars), ``kit_drc.rst`` (the kit's own pad and pin-grid rules),
``threshold_eco.rst`` (eco_1 to eco_7, the trial edits of the group threshold ECO) and
``release_1_1.rst`` (signoff_8 and signoff_eco_1, with the ECO's release bars),
``decap_trial.rst`` (decap_trial) and ``release_1_2.rst`` (spare_dev_1,
spare_dev_2, signoff_9 to signoff_10, signoff_eco_2 and signoff_eco_3,
signoff_spare_1 and signoff_spare_2, with release 1.2's release bars),
``drop_rise.rst`` (drop_rise) and ``release_1_3.rst`` (metal_dev_1,
metal_dev_2, signoff_11, signoff_eco_4, signoff_spare_3 and
signoff_metal_1, with release 1.3's mask comparison and release bars),
``release_2_0.rst`` (bench_1, activity_1 and activity_2, mutcov_1,
spare_dev_3, route_r2_1, signoff_r2_1 and signoff_r2_2), ``margin_r2.rst``
(release 2.0's endpoints under the 0.832 ns margin and the fix plan) and
``release_3_0.rst`` (route_r3_1 to route_r3_4, signoff_r3_1 to
signoff_r3_3), ``release_3_1.rst`` (gds_r31_1 to signoff_r31_2, the
receive FIFO and reset bench on release 3.0's RTL, and kit_drc_r31) and
``release_3_1_layout.rst`` (route_r31_2 to signoff_r31_4, release 3.1's
second layout).
``grid_1.rst``, ``grid_2.rst`` and ``grid_3.rst`` hold the grid's current
and drop on the tables of signoff_1, signoff_2 and signoff_6. ``signoff.csv`` holds the figures of the
last full run made with the sign-off command's ``--record`` option; later
full runs are compared with it. place_6 is the placement of the CI run on a
clean checkout of commit 66a7e8e and later.
