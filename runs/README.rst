Runs
====

Each row is a run of the flow that decided something. Timing is at the slow
corner (1.08 V, 125 C) in the functional mode, with ideal clocks up to
placement, from ``make flow-place-timing``. Area is the standard-cell area
that global placement reports, scan flops and repair buffers included.

=========== ================================ ========= ========= ======== ========= ==== ============ ========
Run         Change                           Stage     WNS (ns)  TNS (ns) Hold (ns) DRC  Overflow     Cells
=========== ================================ ========= ========= ======== ========= ==== ============ ========
place_1     first full-size netlist,         3_5       -1.764    n/r      n/r       n/r  GPL 0.0997   22,349
            NUM_GROUPS 10
place_2     3-operand final add in the trees 3_5       -2.174    n/r      n/r       n/r  GPL 0.0997   22,396
place_3     add split across both tree       3_5       -6.909    -25.242  -0.042    n/r  GPL 0.0990   n/r
            stages, synthesis for speed
            with a 1 ns margin
place_4     post-place timing repair         3_6       +0.422    0.000    +0.084    n/r  GPL 0.0990   n/r
place_5     scan links bounded as crossings  3_6       +0.151    0.000    +0.084    n/r  GPL 0.0990   22,621
route_1     clock tree to sealed GDS, from   final     +0.263    0.000    +0.023    0    GRT 15 edges 22,621
            place_5; hold at the fast
            corner
place_6     elbow spread (density 0.1 above  3_6       +0.370    0.000    +0.086    n/r  n/r          22,621
            the least), port and ring
            clocks cut from OUT_CLK_PORT in
            the flow
signoff_1   full sign-off of the sealed GDS  final     +0.409    n/r      -0.018    33   GRT 18 edges 22,621
            of place_6's flow; hold at the
            fast corner; scan -0.247
route_2     strong ends on the balance       final     +0.291    n/r      +0.122    n/r  n/r          22,621
            chains, repair on the routed
            layout; sign-off slack, clocks
            and electrical only
route_3     pad links as fingers of at most  final     +0.317    0.000    +0.123    n/r  GRT 21 edges 22,621
            28 um; sign-off slack, clocks
            and electrical only
signoff_2   full sign-off of route_3's       final     +0.317    0.000    +0.123    27   GRT 21 edges 22,621
            sealed GDS; no front-end fill
signoff_3   front-end fill in the GDS; full  final     +0.317    0.000    +0.123    0    GRT 21 edges 22,621
            sign-off with --record
signoff_4   full sign-off after the rows     final     +0.317    0.000    +0.123    0    GRT 21 edges 22,621
            were removed: SIGNOFF OPEN
=========== ================================ ========= ========= ======== ========= ==== ============ ========

Cells are the logic cells of the synthesised netlist (buffers, ties, pads
and SRAMs left out). n/r: not reported by that run. DRC and routing
overflow need a routed layout, which none of these runs has.

The records of the runs are in ``place.rst``, ``route_1.rst``,
``signoff_1.rst``, ``route_2.rst``, ``signoff_2.rst`` (route_3 and
signoff_2) and ``signoff_3.rst`` (signoff_3 and signoff_4). ``signoff.csv`` holds signoff_3's
figures, written by the sign-off command's ``--record`` option; later
full runs are compared with it. ``grid_1.rst`` holds the grid's current and drop on signoff_1's
tables, and ``grid_2.rst`` the same on signoff_2's, at the measured peak
power. The signoff rows gives sign-off's own extraction and
the kit's DRC. The
route_1 row times the functional mode with OpenROAD's extraction of the
final DEF; its scan and capture modes missed setup by 2.45 ns, which
place_6 addresses. place_6 is the placement of the CI run on a clean
checkout of commit 66a7e8e and later.
