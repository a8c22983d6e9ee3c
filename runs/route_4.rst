Global-route overflow at the elbow
==================================

Run route_3 ended global routing with 21 gcell edges over the adjusted
capacity, by 23 tracks, all at the elbow of the L, and detailed routing
was started on it. Runs route_4 and route_5 end global routing with none.
Every run below is the flow from the floorplan on, with four threads,
on the synthesized netlist of signoff_3 (``make flow-grt``, then
``make gds flow-route-timing`` where a row gives a routed figure). The
layer adjustments of ``flow/route_layers.tcl`` (Metal2 60%, Metal3 40%,
Metal4 and Metal5 10%) were not changed.

Cause
-----

The congestion report of route_3 put every crowded edge within 40 um of
the keep-out's southwest corner (1062.72, 1058.40) or at the south end of
the column east of lane A. The worst were vertical edges at (1058.4,
1051.2) to (1065.6, 1058.4), 15 tracks used of 11, and at (1051.2, 1051.2)
to (1058.4, 1058.4), 15 of 13; a horizontal edge at (1051.2, 1022.4) to
(1058.4, 1029.6), 22 of 21; and a vertical edge at lane A's corner,
(885.6, 1072.8) to (892.8, 1080.0), 5 of 4 (excerpts in
``tools/README.rst``).

``runs/tcc_congestion_route_3.png`` shows the cell density in grey and those
gcells in red, over (700, 700) to (1300, 1300). Lane A and its halo take
437 um of the West strip's 588 um and block Metal1 to Metal4, so every wire
between the north of the West strip and the South strip passes the 151 um
channel between lane A's halo and the keep-out, and turns round the
keep-out's corner. In route_3, 326 nets with pins more than 30 um above and
below y = 1070 crossed that channel, against a vertical capacity of about
400 tracks (21 gcells of 19 tracks, 13 at the TopMetal1 strap columns and
11 where a gcell straddles the keep-out's edge). The placer had also filled
the channel and the corner with combinational tree and crossbar logic: the
cells took 55% of the box from lane A's halo to the keep-out and from 80 um
below the corner to 40 um above it, against 34% over the South strip and
40% over the West strip. Their pins and local nets took the tracks that the
through wires needed. The via stacks of the TopMetal1 straps cost each
strap column 6 of its 19 tracks, the same as anywhere in the core, and the
cell density of the elbow alone did not overflow away from the channel.

Trials
------

Each trial changed one thing in ``flow/floorplan.tcl`` or
``flow/config.mk`` and was judged after global route. Overflow is counted
after the repairs that follow global route.

=== ============================================= ======== ====================================
Run Change                                        Overflow Tightest area (um), share
=== ============================================= ======== ====================================
--  route_3, no change                            21 edges (1022.4, 1051.2) to (1051.2, 1080.0),
                                                           108%
a   cells held to 40% from lane A's halo to the   40 edges (1022.4, 1094.4) to (1051.2, 1123.2),
    keep-out, 80 um below to 40 um above the               115%
    corner (``create_blockage -max_density``)
b   as a, up to the top of lane A's halo          1 edge   (1065.6, 979.2) to (1094.4, 1008.0),
                                                           105%
c   as b, placement density 0.15 above the least  3 edges  (1022.4, 892.8) to (1051.2, 921.6),
                                                           105%
d   as b, from 160 um below the corner            8 edges  (1065.6, 1036.8) to (1094.4, 1065.6),
                                                           107%
e   no rows beside lane A, from the corner's      3 edges  (979.2, 907.2) to (1008.0, 936.0),
    level to the top of lane A's halo                      106%
f   no rows from 80 um below the corner to the    0        (1051.2, 892.8) to (1080.0, 921.6),
    top of lane A's halo (route_4)                         100%
=== ============================================= ======== ====================================

The density limit of trials a to d does not hold in this flow: the
detailed placement moved every cell out of the limited box (0% left in it)
and packed them round its edges at 65% to 90%, so the crowding moved to the
box's edges. Trials e and f cut the rows instead, so that global placement
sees the channel as blocked and spreads the cells at its own density. Trial
e, which left rows in the corner below the keep-out, kept 3 edges just
south of it. Trial f is the change that was kept (commit 4b6daa6): the
channel, (911.36, 978.40) to (1062.72, 1292.42), has a placement blockage
and no rows, and its 47,020 um2 of rows leave the L's 880,964 um2.

In route_4 the router found no edge over capacity after the first route or
after any repair, and wrote no congestion report. The router's own
routability check on the saved global-route database agreed: the design
routes, and its tightest area, (1022.4, 892.8) to (1051.2, 921.6), asks for
104% of what detailed routing fills with ease.

Timing
------

The channel lengthened the crossbar's paths into the trees. route_4 routed
with no router violation, but its slow-corner functional setup on the
extracted layout fell from +0.317 to +0.138 ns, on a path from
``u_crossbar.group[21]`` to ``u_tree[7].u_group_tree.low_sum[7]`` whose NAND2
and inverter of size 1 drove 0.085 and 0.097 pF of routed wire. The flow's
repairs before routing see only estimated wires. A third pass of the repair
on the routed layout now repairs functional setup at the slow corner, after
the scan-out pass and before the hold pass (commit b96ecad). At a 0.3 ns
margin it resized two cells of that path and gave +0.441 ns.

route_5 is the flow of commit d3c2e43 with the margins of commit 2a635a8:
the channel, the chains with their falling-edge registers first
(``runs/scan_order.rst``) and the three repair passes. Global route ends
with no overflow, the tightest area (907.2, 835.2) to (936.0, 864.0) at
101%. With the repair margins at 0.3 and 0.05 ns its functional setup was
+0.312 ns and its hold +0.110 ns, a little below route_3, so the margins
were raised to 0.5 and 0.08 ns. Figures from ``make flow-route-timing``
(OpenROAD's extraction of the final DEF, scaled as sign-off scales it):

=================================== ======== ======== ======== ========
Figure                              route_3  route_4  route_5  route_5,
                                                      0.3 ns   0.5 ns
=================================== ======== ======== ======== ========
Global-route overflow, gcell edges  21       0        0        0
Router violations                   0        0        0        0
Setup, functional, slow (ns)        +0.317   +0.441   +0.312   +0.514
Hold, functional, fast (ns)         +0.123   +0.120   +0.110   +0.141
Setup, scan, slow (ns)              +1.161   +1.181   +3.328   +3.328
Hold, scan, fast (ns)               +0.123   +0.104   +0.110   +0.123
Standard-cell area (um2)            442,345  n/r      n/r      438,784
=================================== ======== ======== ======== ========

The route_3 column gives sign-off's figures of that layout (signoff_3),
which the same script reproduced for the functional mode. The scan rows
include the scan outputs' setup against the tester's strobe.

``runs/tcc_congestion.png`` is route_5's picture after global route: the
channel and the keep-out in pale yellow, no crowded gcell. In route_5, 199
nets crossed y = 1070 with pins 30 um or more on either side, against 326
in route_3. The cell area is the standard cells of the final DEF without
fill, which is what sign-off reports as ``cell_area_um2``.

A trial of route_5 with the bond pads moved 5 um out (``runs/kit_drc.rst``)
ended global route with one edge at its capacity, (964.8, 892.8) to
(972.0, 900.0), horizontal, 21 of 21 tracks, in the crossbar's wires to the
trees below the channel. A trial of it with the placement density 0.05
above the least also kept one edge. The margin at the tightest area is
thin, and a change of the placement can bring back one edge there.

Not checked
-----------

route_4 and route_5 were not signed off; their full sign-off is the next
run. The timing figures above come from OpenROAD's extraction, which gave
the same slack as sign-off's on route_3.
