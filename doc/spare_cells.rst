Spare and decap cells
=====================

Release 1.2 is the tapeout database. It adds spare cells, so that a fix
found after the masks are made needs new metal masks only, and decap
cells, which hold the supply up over the edge on which every SRAM and the
output stage switch. Both go into the free row space of the release 1.1
routed database by a scripted placement ECO (``eco/spare_edit.tcl``). No
logic cell moves or changes size, and no existing wire is routed again
except where the router makes way for a tie net.

Spare clusters
--------------

The spare cells stand in clusters, each with every kind of cell in the
recipe (``eco/spare_cluster.txt``) and its own tie cells. ``eco/spare_plan.py``
chooses the clusters' places on release 1.1's final DEF and legalises every
new cell into the free sites itself, so the edit only creates cells where
the plan put them:

1. It lays a diamond lattice over the L, whose points reach the whole
   plane within 140 um in Manhattan distance, and moves each point that
   reaches a logic cell to the nearest place whose 50 um square has free
   row space for one and a half clusters and a gap as wide as a spare
   flip-flop for each of the cluster's two. The lattice offset that needs
   the fewest clusters is kept, and a greedy pass covers any cell that the
   moves left out. The 10 um between the plan's 140 um and the target's
   150 um is left for the cluster's own size.
2. It adds clusters until every register of the control logic (register
   bank, ring link, BIST controller, output stage, frame counter and the
   release 1.1 threshold logic) has one within 120 um, so that clusters
   stand denser where most fixes are expected.
3. It places each cluster's cells in groups, a tie cell and the spare cells
   whose inputs it ties, in one free gap as near the place as it can within
   25 um, or else cell by cell in the nearest free sites.
4. It measures the distance from every logic cell to the nearest spare of
   each kind, and adds a cluster where a cluster's spread left cells beyond
   149 um.
5. It keeps spare cells out of the elbow's crowded gcells, (878, 806) to
   (965, 893) um: the tightest area of release 1.0's global route, (907.2,
   835.2) to (936.0, 864.0) um at 101% (run route_5), grown by one gcell on
   every side. Clusters there stand at the area's edge.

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

About 2% of the 29,964 logic cells would be 600 spare cells, or about 46
clusters of 13. The 150 um reach sets more. The SRAMs, their halos and the
channel beside lane A break up the 588 um strips, and a place needs free
sites for a cluster within a few microns, so the lattice and its repair
need 56 clusters to reach every logic cell, and the control logic takes 9
more. The 65 clusters hold 845 spare cells, 2.8% of the logic cells, and
325 tie cells.

Ties and outputs
----------------

Every input of a spare cell is tied low through the tie cell of its group,
which drives at most eight inputs (the library's fanout limit), and every
output is left open. A spare flip-flop therefore sits in reset with its
clock held low, and is on no clock tree and no scan chain. Tie cells are
named ``spare_cNN_tie_J`` and their nets ``spare_cNN_low_J``.

The tie nets were to run on Metal1 and Metal2 only. Their global route was
held to those layers and they were routed first, but the router still took
most of them onto Metal3, and some onto Metal4 and Metal5 (tools/README.rst
has the attempts). The router's lowest layer is Metal2, so it reaches
every spare input from Metal2 through a Via1, and the procedure below cuts
the tie there. The check
``make check-spares`` reports the layers, and the miss stands as an open
item (``spare_tie_net_layers``).

Decap cells
-----------

Once the clusters are placed, every free gap of four sites or more takes
the kit's decap cells (``sg13g2_decap_8``, then ``sg13g2_decap_4``), and the
gaps that are too narrow take fill cells. The need is far above what the
rows can hold, so no gap is left for later: the rows beside the SRAMs'
pin edges, the clock-tree buffers and the output stage are filled first
in the sense that none of them is skipped, and ``make decap-report`` counts
the decap cells there and in each strip. The decap trial showed that the
kit's decap cells may abut any routed logic cell (``runs/decap_trial.rst``),
so no placement rule applies. The need and the capacitance placed are in
the decoupling document.

Estimate
--------

The estimate for the edit, stated before it was first run, from the plan
on the release 1.1 final layout (62 clusters of 14 spare cells and 5 tie
cells) and from the decap trial (runs/decap_trial.rst), in which the
release 1.1 rows took 30,334 decap cells:

=================================== ============== =============================================
Figure                              Estimate       Count
=================================== ============== =============================================
spare cells added                   about 870      62 clusters of 14
tie cells added                     about 310      5 for each cluster
decap cells added                   about 29,000   the trial's 30,334, less the room of the
                                                   clusters (about 17,000 um2)
cells removed, resized, moved       0              fill cells aside; every old cell is locked
nets routed again                   about 550      about 310 new tie nets and about 250 old
                                                   nets that the router moves to reach the
                                                   spare pins
=================================== ============== =============================================

Result
------

Release 1.2's sign-off (run signoff_spare_1, and signoff_spare_2 with the
same figures) measured against the estimate:

=================== ============ ==============================================
Figure              Measured     Estimate
=================== ============ ==============================================
spare cells         845          about 870
tie cells           325          about 310
decap cells         28,911       about 29,000
moved, resized,     0, 0, 0      0
removed
nets routed again   580          about 550 (the 580 are 325 tie nets and 255
                                 old nets that the router moved)
=================== ============ ==============================================

Every logic cell has each kind within 149.0 um (the buffer's worst case),
and the functional setup slack at the slow corner went from +0.205 to
+0.199 ns. The run record is ``runs/release_1_2.rst``.

How the checks see the spare cells
----------------------------------

The spare and tie cells are in the final netlist and the layout, and the
decap cells in the layout only, as physical cells. In release 1.2's dev
sign-off (run spare_dev_1) they showed up as follows.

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
Work on a copy of release 1.2's final database, as a scripted ECO of its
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
   other net held under dont_touch, as ``eco/spare_edit.tcl`` does. Create,
   move or resize no cell, and leave the fill as it is.
4. Write the database, DEF, netlist and GDS with the flow's final report,
   and seal and fill as for release 1.2.

The change touches Metal1 to Metal5 and their vias where the router
reaches pins and runs the new wires; TopMetal1 and TopMetal2 carry only the
grid and stay as they are. In the configuration, ``[frozen]`` starts from
release 1.2's final DEF and keeps ``base_layers`` (the same cells in the
same places, fill cells too), which proves that no base layer changed, with
``placement``, ``ports``, ``pins``, ``pin_order`` and ``outline``.

Release 1.3 is the first change made with this procedure (the metal-only
ECO document). Its plan writes the used spares as ``INSTANCE MASTER ROLE``
lines, and both the spare check and the shift test take that list
(``--used``). A listed cell leaves the tie, open-output and clock-and-scan
items, a listed tie cell may hold the one design pin that its role names
low, and coverage is then counted from the spares that are left, as
``coverage after use``. Every unlisted spare is still checked as above.
