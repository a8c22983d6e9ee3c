Floorplan
=========

The chip is pad limited. Its 88 pads, 22 on each side, fix a square die of
2,420 um. The core is a square in the middle of it, sized from the
netlist, and its northeast corner is kept free for the monitor of the next
revision. The logic and the six SRAMs therefore live in an L: the West
strip, the west 40% of the core at full height, and the South strip, the
south 40% of the core at full width. The SRAMs stand along the core's
edges with their pin edges towards the logic, and the crossbar and the
group trees sit at the elbow of the L, between the lanes.

The pad order is given in the pinout document and the supply network in
the power grid document.

Die
---

The pad ring sits 140 um inside the die edge, which leaves 70 um for the
seal ring and 70 um for the bond pads (``IO_SEALRING_OFFSET`` and
``IO_BONDPAD_SIZE``). Each side is a row of pads between two 180 um corner
cells. The kit's I/O supply pad (``sg13g2_IOPadIOVdd``) breaks the contact
spacing rule (Cnt.b) where it abuts another pad, so a 1 um I/O filler
stands on each side of every supply pad.

================================================ ==========
Item                                             um
================================================ ==========
Seal ring and bond pads, twice 140               280
Corner cells, twice 180                          360
22 pads of 80                                    1,760
Fillers beside supply pads, at most 10 of 1      10
Spare, split between the two ends of each row    10
Die side                                         2,420
================================================ ==========

With the supply pads as the pinout document places them, West and South
need 8 fillers and North and East 6, so each row holds 1,766 to 1,768 um of
its 1,780 um. The pads of a side form one group, centred in the row. The
inner edge of the pads is 320 um from the die edge, so the area inside the
pads is 1,780 um square.

Core
----

The core is sized so that the standard cells fill 46% of the rows in the
L. With a core side *s*, the L is 0.64 *s*\ :sup:`2`, and the SRAMs, their
halos, the lane channel, the channel beside lane A and the rows cut beside
the keep-out take a fixed 0.548 mm2 of it, so

   *s* = sqrt((*A* / 0.46 + 0.548 mm2) / 0.64)

for a cell area *A*. The pre-floorplan hook computes *s* from the netlist,
rounds it up to whole sites (0.48 um) and rows (3.78 um), and centres the
core on that grid. It holds *s* between two bounds.

=================== ======== =================================================
Bound               Side     Reason
=================== ======== =================================================
Lower               1,470 um The south edge holds lanes B and C, the 60 um
                             channel and alignment B, with 80 um on each side
                             of alignment B, which leaves 40 um of rows
                             between halos for the grid straps.
Upper               1,600 um A larger core would come within 25 um of the
                             core ring, which lies 10 to 65 um inside the pads.
=================== ======== =================================================

The netlist of the first full pass (``NUM_GROUPS`` = 10, 22,621 logic
cells) has 350,219 um2 of cells before scan, which asks for a 1,430 um
core. The core is therefore held at its lower bound, which the three SRAMs
of the south edge set, and the starting utilization follows from that
bound rather than from the 46% aim. With its scan flops the netlist has
399,023 um2 of cells at the floorplan, and 414,500 um2 after placement and
its repair (run route_5, ``make check-floorplan``).

======================================= =============== ================
Cells over                              At floorplan    After repair
======================================= =============== ================
Rows of the L, 833,944 um2              47.8%           49.7%
Free area of the L, channels included,  45.3%           47.0%
880,964 um2
======================================= =============== ================

Release 2.0's gated netlist has 20,756 logic cells, since its gates took
the hold multiplexers off 1,993 registers. It has 339,734 um2 of cells
before scan, which asks for a 1,418 um core, and 387,447 um2 with its scan
flops at the floorplan: 46.5% of the rows and 44.0% of the free area of the
L, the nearest yet to the 46% aim. After placement, with its 882 spare and
tie cells and the repair, the cells fill 50.0% of the rows (run
route_r2_1, ``make check-floorplan``); the decap cells then fill the rows
that are left, before the detailed route.

Release 3.0 has 20,872 logic cells and 393,311 um2 of cells with scan at
the floorplan, 47.2% of the rows, and 50.6% after placement (CI on commit
3f698bb, ``make check-floorplan``). After global placement the flow moves
the 477 registers that capture SRAM reads into the rows next to their
SRAMs' pin edges, at most 24 um from their pins (``flow/capture_place.tcl``),
so those rows, above lanes B and C and below lane A, are the fullest: the
tightest area of the global route, (950, 720) to (979, 749) um above lane
C, reaches 95% of what detailed routing can fill.

Release 3.1's 16-entry port FIFOs add 624 registers, so its netlist asks
for more than the lower bound for the first time. The scan swap, which
follows the floorplan, adds about 14 um2 a flop, and the hook counts each
flop at its scan twin's size: 452,159 um2 of cells with scan, 53,213 um2 of
it for scan, ask for a 1,547 um core (run signoff_r31_4). The cells fill
46.3% of its 976,684 um2 of rows at the floorplan and 49.6% after placement
(``make check-floorplan``). The SRAMs, channels and keep-out follow the
core's edges as before, and the tightest area of the global route,
(1210, 1022) to (1238, 1051) um at the keep-out's south-west corner,
reaches 99% of what detailed routing can fill.

The free area of the L is what the keep-out, the SRAMs and their halos
leave. It includes the 47,020 um2 of the channel beside lane A, which has
no rows (below).

=========================== ========================================
Item                        Value
=========================== ========================================
Core                        (474.72, 472.50) to (1944.96, 1942.92)
Size                        1,470.24 x 1,470.42 um, 3,063 sites x 389 rows
Gap from core to pads       152.5 to 157.1 um
Free rows in the L          833,944 um2
=========================== ========================================

Keep-out
--------

The keep-out is the northeast 60% of the core's width and height, rounded
outwards to the site and row grid: (1062.72, 1058.40) to
(1944.96, 1942.92), which is 882.24 x 884.52 um. It has a placement
blockage and routing blockages on Metal1 to TopMetal1, so only TopMetal2
crosses it. The rows stop one row below it and 4.32 um west of it. A Metal1
rail on the keep-out's edge would get no via stack next to the blockage
and would be fed only from the far end of its row.

SRAMs
-----

The SRAMs are found by master and instance name (``*align_a*``,
``*lane_b*`` and so on), so the flattened form of the names does not
matter. All their pins lie on one long edge, the bottom edge in the kit's
orientation. R0 turns that edge south and MX turns it north. A quarter turn
is never used, because it would put the SRAMs' Metal4 supply bars parallel
to the Metal5 straps that reach them.

=========== ================================= ===================== ====== ==========
SRAM        Master                            Lower left (um)       Orient Pins face
=========== ================================= ===================== ====== ==========
align C     RM_IHPSG13_1P_256x32_c2_bm_bist   (474.72, 1821.96)     R0     south
align A     RM_IHPSG13_1P_256x32_c2_bm_bist   (474.72, 1485.54)     R0     south
lane A      RM_IHPSG13_1P_512x32_c2_bm_bist   (474.72, 1081.08)     R0     south
lane B      RM_IHPSG13_1P_512x32_c2_bm_bist   (474.72, 472.50)      MX     north
lane C      RM_IHPSG13_1P_512x32_c2_bm_bist   (951.36, 472.50)      MX     north
align B     RM_IHPSG13_1P_256x32_c2_bm_bist   (1448.16, 472.50)     MX     north
=========== ================================= ===================== ====== ==========

The positions follow from the core and the SRAM sizes (416.64 x 118.78 um
and 416.64 x 191.34 um), snapped to the site and row grid.

- Align C lies in the northwest corner, under the port C pads and the ring
  pins, 2.18 um below the core's top edge (the nearest row boundary).
- Lane A lies on the west edge, one halo above the level of the keep-out's
  south edge, so that its pins face the elbow.
- Align A lies midway between lane A and align C, beside the port A pads.
- Lanes B and C lie on the south edge at the west end, 60 um apart.
- Align B lies on the south edge midway between lane C and the core's east
  edge, 80.16 um from each.

Every SRAM keeps a 20 um halo (``MACRO_PLACE_HALO``) as a placement
blockage, with no rows under it. The channel between lanes B and C is 60 um
wide and has no rows at all, so the crossbar's wires have it to themselves.
Rows 20 um wide there would be too narrow for a grid strap, and their rails
would float. The SRAMs are fixed before the macro placer runs, so it leaves
them where they are.

Channel beside lane A
---------------------

Lane A and its halo take 437 um of the West strip's 588 um, and the SRAM
blocks Metal1 to Metal4. Every wire between the north of the West strip
(ports A and C, alignments A and C, the register bank's counters and the
BIST's result registers) and the South strip therefore passes through the
151 um between lane A's halo and the keep-out, and turns round the
keep-out's corner. In run route_3, 326 nets with pins more than 30 um
above and below lane A's pin edge crossed it. With rows in it, the placer filled the channel and the corner
with tree and crossbar logic at 55%, and global route ended with 21 gcell
edges over capacity there (run route_3).

The channel therefore has no rows and a placement blockage, from 80 um
below the keep-out's corner up to the top of lane A's halo:
(911.36, 978.40) to (1062.72, 1292.42), 47,020 um2 of rows. Global route
then ends with no edge over capacity (runs route_4 and route_5, record
``runs/route_4.rst``). A density limit on the same box
(``create_blockage -max_density``) does not serve: the detailed placement
moved every cell out of it and packed them at 65% to 90% round its edges.

Regions of the logic
--------------------

No region is fenced. The placer pulls each unit towards the pins and SRAMs
that it uses. In the first global placement the units gathered as below.

=========================== ====================================================
Region                      Units
=========================== ====================================================
West strip, top             port C receiver, align C control
West strip, middle          port A receiver, align A control, register bank
Elbow                       lane control, crossbar, ring link
South strip, middle         group trees
South strip, east part      port B receiver, top-two select, encoder, output
=========================== ====================================================

The output pads on the East side face the South strip and the lower part
of the keep-out. The wires from the pads beside the keep-out, on North and
East, run in the gap between the core and the pads.

Flow settings
-------------

============================ =======================================================
File                         Content
============================ =======================================================
``flow/config.mk``           die, corners, views, hooks and placement settings
``flow/core_area.tcl``       core size from the netlist (pre-floorplan hook)
``flow/pads.tcl``            pad ring, fillers, corners and bond pads (``FOOTPRINT_TCL``)
``flow/floorplan.tcl``       keep-out, rows, SRAMs, halos, the lane channel and the
                             channel beside lane A (``MACRO_PLACEMENT_TCL``)
``flow/tracks.tcl``          routing tracks on the cells' grid
``flow/fastroute.tcl``       routing layers Metal2 to Metal5 and their derating
``flow/pdn.tcl``             power grid
``flow/pad_links.tcl``       supply pad links (post-grid hook)
============================ =======================================================

``make floorplan`` runs the flow to the power grid and ``make place``
through global placement, with a database for each stage in
``build/flow/results``. Global placement aims at a density 0.1 above the
lowest feasible one (``PLACE_DENSITY_LB_ADDON``), so that it follows the
netlist's size. It is timing-driven, which keeps each group tree's
first-stage registers near the logic that drives them: placed by wire
length alone, they stood about 180 um from their drivers on average and
up to 600 um, pulled towards the second stage. The estimates of the
placement, the tree, the repairs and global route take each signal layer's
capacitance at each corner from ``flow/wire_rc.tcl``, a fit of sign-off's
extraction that gives Metal5 about twice the platform's value under this
grid. ``make images`` draws the floorplan and the
placement into ``runs/``.
