Spare and decap cells
=====================

The chip carries spare cells, so that a fix found after the masks are made
needs new metal masks only, and decap cells, which hold the supply up over
the edge on which every SRAM and the output stage switch. The flow places
both while it lays the chip out from its RTL. The spare clusters go into the
rows at the end of detailed placement, after the scan chains are stitched,
so that the clock tree, the timing repairs and their legalisation place
their cells round them. The decap cells fill the free rows after the last
repair and before the detailed route.

Spare clusters
--------------

Each cluster holds every kind of cell in the recipe
(``flow/spare_cluster.txt``, named by ``SPARE_RECIPE``) and its own tie
cells. The hook ``flow/spares.tcl`` runs at the end of detailed placement
(``POST_DETAIL_PLACE_TCL``). It writes the legal placement as DEF, and
``flow/spare_plan.py`` chooses the clusters' places on it:

1. It takes the places to reach: every logic cell, and a sample of every
   row at most 10 um apart. The clock tree and the repairs add cells after
   the plan, and those can stand anywhere in the rows, so the plan covers
   the rows and not only the cells placed so far.
2. It lays a diamond lattice over the L, whose points reach the whole
   plane within 140 um in Manhattan distance, and moves each point that
   reaches a place to the nearest candidate whose 50 um square has free
   row space for one and a half clusters. The lattice offset that needs the
   fewest clusters is kept, and a greedy pass covers any place that the
   moves left out. The 10 um between the plan's 140 um and the limit of
   150 um is left for the cluster's own size.
3. It adds clusters until every register of the control logic (register
   bank with the group thresholds, ring link, BIST controller, output stage
   and frame counter) has one within 120 um, so that clusters stand denser
   where most fixes are expected.
4. It lays each cluster out as a block of three rows. A row holds one or
   more groups, each a tie cell between the spare cells whose inputs it
   ties. The block goes where it covers the least cell area within 10 um
   of the cluster's place, or within 30 or 60 um where the rows there are
   cut.
5. It measures the distance from every logic cell and row sample to the
   nearest spare of each kind, and adds a cluster wherever a cell is left
   beyond 149 um or a sample beyond 144 um. A sample stands for the places
   within 5 um of it, so every place in the rows is then within 149 um.
6. It keeps spare cells out of the elbow's crowded gcells, (878, 806) to
   (965, 893) um, which ``SPARE_AVOID`` gives. That is release 1.0's
   tightest area of global route grown by one gcell. Release 2.0's
   tightest area lies near (1,700, 880) um and took no spare.

The hook then creates the cells at the planned sites, ties their inputs and
runs the legaliser, which moves the cells that the blocks cover aside. The
spare and tie cells are FIRM, so no later legalisation moves them. Every
spare and tie cell is under dont_touch except the spare flip-flops, because
the tree builder stops on a flip-flop under dont_touch (ODB-0370). The plan
and the hook stop the stage if a master is missing, if any logic cell is
or row place is left beyond 150 um of a kind, or if a tie cell would drive more than eight
inputs. You find the plan in ``spare_places.txt`` among the flow's reports.

To change the mix, edit the recipe. The flow's settings stamp holds the
recipe and ``flow/spare_plan.py``, so a change to either lays the chip out
again from the floorplan.

Cell mix
--------

The mix follows the cells of the four units that a later change is most
likely to touch: the register bank, the memory BIST controller, the output
stage with its two float encoders, and the group threshold logic of release
1.1. A unit's cells are its registers and every gate in the fan-in of their
data, scan and reset pins, traced back to the next register, SRAM, pad or
port, and the release 1.1 cells are taken by name. A gate that feeds
several units counts once. In release 1.1's final netlist (run
signoff_eco_1) this finds 3,874 cells, and 3,101 once the buffers,
inverters and hold delay cells that timing repair inserted are left out.
The shares below are of these 3,101 cells, and ``scripts/spare_mix.py``
prints the full table.

===== ================ ======= ===============================================
Kind  Cell             Count   Reason
===== ================ ======= ===============================================
flop  sg13g2_sdfrbpq_1 2       14.7% of the cells, the design's own scan flop
                               with reset
inv   sg13g2_inv_1     2       16.3%, and it sets the polarity of other spares
nand  sg13g2_nand2_1   2       14.2%
nor   sg13g2_nor2_1    1       8.4%
aoi   sg13g2_a21oi_1   1       AND-OR gates are the largest class (25.0%)
a22oi sg13g2_a22oi_1   1       437 of the 775 AND-OR gates; with inputs tied
                               it also serves as an a21oi or a NAND
oai   sg13g2_o21ai_1   1       10.1%
mux   sg13g2_mux2_1    1       0.5%, since synthesis builds most muxes from
                               AND-OR gates, but 12 of release 1.1's cells
                               are mux2
xor   sg13g2_xnor2_1   1       2.6%; XNOR outnumbers XOR 55 to 27
buf   sg13g2_buf_4     1       drives 640 um of wire (0.13 pF) at the slow
                               corner with 0.24 ns of slew at the far end
===== ================ ======= ===============================================

A cluster therefore holds 13 spare cells with 34 inputs, tied by 5 tie
cells. The buffer is chosen for a wire across a strip: the Liberty limits
are 2.507 ns at standard-cell inputs and 0.595 ns at the SRAMs' address,
mask and enable pins, and ``sg13g2_buf_4`` stays within 0.595 ns up to
about 1,280 um of wire, while ``sg13g2_buf_2`` gives 0.43 ns and
``sg13g2_buf_1`` 0.83 ns at 640 um (estimates from the slow Liberty and an
Elmore wire of 0.2 fF/um).

Pool size
---------

About 2% of the logic cells would be some 570 spare cells, or about 44
clusters of 13. The 150 um reach sets the count: the SRAMs, their halos and
the channel beside lane A break up the strips, and a cluster needs free
rows for its block within a few microns of its place. On release 2.0's
layout the plan takes 49 clusters with 637 spare cells, 2.25% of the 28,309
logic cells that the spare check counts, and 245 tie cells. Release 1.2
needed 65 clusters on release 1.1's layout, whose rows were fuller.

Ties and outputs
----------------

Every input of a spare cell is tied low through the tie cell of its group,
which drives at most eight inputs (the library's fanout limit), and every
output is left open. A spare flip-flop therefore sits in reset with its
clock held low, and is on no clock tree and no scan chain. Tie cells are
named ``spare_cNN_tie_J`` and their nets ``spare_cNN_low_J``.

The tie nets run on Metal1 and Metal2 only, so that a metal-only change
cuts a spare input on the lowest layers. The router holds a layer range
for each net when it is asked before global and before detailed routing;
``TIE_ROUTING_TCL`` names that hook, which stands with the tools' files
because the command is the router's own. On release 2.0's layout all 245
tie nets run on Metal1, Via1 and Metal2. Release 1.2's tie nets, routed by
an ECO with the layers of the whole design, took Metal3 and above.

Decap cells
-----------

The hook ``flow/decap.tcl`` runs before the detailed route
(``PRE_DETAIL_ROUTE_TCL``), once the repairs of the global route and its
antenna diodes are placed. It fills every free gap of four sites or more
with ``sg13g2_decap_8``, then ``sg13g2_decap_4`` (``DECAP_CELLS``), names
them ``decap_<n>`` and locks them. The fill stage fills the gaps under four
sites. Because the router draws its Metal1 with the decap cells in place,
the kit's Metal1 and Via1 rules stay clean.

Locked decap cells stay in the rows when the repair passes on the routed
layout take the fill cells out, so those passes find room only in the gaps
under four sites. Note that a pass that must add or upsize many cells
therefore needs the decap cells near its changes taken out first, and
``flow/decap.tcl`` run again before its detailed route.

Placed by the flow
------------------

Release 2.0's layout (the flow of commit 4bdc798, signed off in run
signoff_r2_1) and a dev run of the same gated netlist with and without the
two hooks (run spare_dev_3, before the tie nets were held to Metal2) give
these figures.

================================== ===================== ===================== =====================
Figure                             Release 2.0           spare_dev_3           spare_dev_3 without
                                                                               the hooks
================================== ===================== ===================== =====================
Clusters                           49                    47                    none
Spare cells, tie cells             637, 245              611, 235              none
Spare inputs tied                  1,666                 1,598                 none
Worst distance to a kind           142.7 um (inv) to     139.3 um (inv) to     n/a
                                   147.5 um (aoi, oai,   146.8 um (xor)
                                   xor, buf)
``sg13g2_decap_8``,                25,760 and 4,363      24,469 and 4,541      none
``sg13g2_decap_4``                 (358,838 um2)         (343,733 um2)
Decap capacitance (model, slow)    0.945 nF (estimate)   0.905 nF (estimate)   none
Tie nets on Metal1 and Metal2 only 245 of 245            0 of 235              n/a
Detailed route violations          0                     0                     0
Setup WNS at global route, slow    n/r                   +0.378 ns             +0.381 ns
Hold WNS at global route, fast     n/r                   +0.150 ns             +0.150 ns
================================== ===================== ===================== =====================

The clusters cost the global route nothing that shows in its timing, and
its tightest area went from 97% to 98% of capacity in spare_dev_3. The
decap cells fill 41 to 48% of the rows of each strip (``make
decap-report``), against the 4.06 nF that the decoupling document derived
then, so the shortfall stood as before.

Releases 3.0 and 3.1 give these figures (``make check-spares`` on the
builds of runs signoff_r3_2 and signoff_r31_4, and ``make decap-report``
on release 3.0's). The decap cells of release 3.0 stand against the
3.35 nF that the decoupling document derives for its power. Neither the
capacitance nor the need was estimated again for release 3.1's 48.50 mW.

================================== ===================== =====================
Figure                             Release 3.0           Release 3.1
================================== ===================== =====================
Clusters                           51                    60
Spare cells, tie cells             663, 255              780, 300
Spare inputs tied                  n/r                   2,040
Worst distance to a kind           146.6 um              141.4 um (flop) to
                                                         144.2 um (nor)
Logic cells beyond 150 um          0                     0 of 33,143
``sg13g2_decap_8``,                28,959 in all         29,182 and 5,234
``sg13g2_decap_4``                                       (408,621 um2)
Decap capacitance (model, slow)    0.913 nF (estimate)   n/r
Tie nets on Metal1 and Metal2 only n/r                   300 of 300
================================== ===================== =====================

Release 3.1's plan reaches every row as well as every cell, so the repair
buffers that placement adds after it, such as those that drive the
``OUT_DATA`` pads at the core's east edge, also stand within reach. The
plan itself puts every row place within 148.9 um of each kind.

How the checks see the spare cells
----------------------------------

The spare and tie cells are in the final netlist and the layout, and the
decap cells in the layout only, as physical cells. In release 1.2's dev
sign-off (run spare_dev_1), an ECO on a frozen layout, they showed up as
follows; release 2.0 has no ``frozen`` table, since its layout is new.

=================== ===========================================================
Check               What it reports of the spare cells
=================== ===========================================================
frozen              ``clock_tree`` and ``logic`` list the 130 spare flip-flops
                    as added registers. The configuration excepts
                    ``spare_c*`` with that reason, and every other cell, net
                    and place of release 1.1 must be unchanged.
goals               ``cells_added`` counts the 845 spare and 325 tie cells,
                    not the decap cells, which the spare check counts.
equiv, rtl          pass; a spare has no path to an output or a register of
                    the design, so nothing is compared for it.
structure           passes; the spares' open outputs and tied inputs raise no
                    item (no undriven pin, no loop, no constant output).
placement, lvs      pass with every spare, tie and decap cell in place and in
                    the extracted layout.
power               counts the spare flip-flops as registers, with no
                    activity; the decap cells add their leakage.
=================== ===========================================================

The spare check (``make check-spares``) covers what sign-off does not
judge: the recipe in every cluster, the ties, the open outputs, no spare on
a clock or scan net, the coverage for each kind and the decap count.

Metal-only change
-----------------

A fix after the masks are made uses spare cells and changes metal only.
Work on a copy of the release's final database, as a scripted ECO of its
own with a sign-off configuration of its own.

1. Find the spares by query. In OpenROAD, the spare cells of one kind and
   their distance from a cell of the fix are listed by::

      set block [ord::get_db_block]
      set target [$block findInst u_core.u_reg_bank.run\$_DFFE_PN0P_]
      lassign [$target getLocation] x y
      foreach inst [$block getInsts] {
        if { [string match "spare_c*_nand_*" [$inst getName]] } {
          lassign [$inst getLocation] sx sy
          puts "[$inst getName] [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}] um"
        }
      }

   A spare that is used keeps its name, so the next change finds only the
   free ones by their tie (an input still on a ``spare_cNN_low_J`` net).
2. Cut the ties and join the pins. Disconnect each input of the spare from
   its tie net (``$iterm disconnect``) and connect it to the fix's net
   (``$iterm connect $net``); connect the output to the net that it drives.
   A spare flip-flop takes a clock leaf of its neighbours and the core reset
   net in the same way, and stays off the scan chains unless the fix
   stitches it in.
3. Route only the changed nets: ``global_route -start_incremental``,
   ``odb::dbWire_destroy`` on every net whose pins changed,
   ``global_route -end_incremental`` and ``detailed_route`` with every
   other net held under dont_touch. Create, move or resize no cell, and
   leave the fill as it is.
4. Write the database, DEF, netlist and GDS with the flow's final report,
   and seal and fill as the flow does.

The change touches Metal1 to Metal5 and their vias where the router
reaches pins and runs the new wires; TopMetal1 and TopMetal2 carry only the
grid and stay as they are. In the configuration, ``[frozen]`` starts from
the release's final DEF and keeps ``base_layers`` (the same cells in the
same places, fill cells too), which proves that no base layer changed, with
``placement``, ``ports``, ``pins``, ``pin_order`` and ``outline``.

Release 1.3 was the first change made with this procedure, on release
1.2's layout; its scripts stand at its release commit. ``make mask-xor``
compares two releases' masks layer by layer against the change's estimate,
and ``make mask-xor-cases`` shows it failing on planted copies of this
release's GDS. Its plan writes the used spares as ``INSTANCE MASTER ROLE``
lines, and both the spare check and the shift test take that list
(``--used``). A listed cell leaves the tie, open-output and clock-and-scan
items, a listed tie cell may hold the one design pin that its role names
low, and coverage is then counted from the spares that are left, as
``coverage after use``. Every unlisted spare is still checked as above.
