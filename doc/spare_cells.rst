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
recipe (``eco/spare_cluster.txt``) and its own tie cells. The places are
chosen by ``eco/spare_plan.py`` from the release 1.1 final layout:

1. It lays a diamond lattice over the L, whose points reach the whole
   plane within 135 um in Manhattan distance, and moves each point that
   reaches a logic cell to the nearest place whose 50 um square has free
   row space for two clusters. The lattice offset that needs the fewest clusters is
   kept, and a greedy pass covers any cell that the moves left out. The
   15 um between the 135 um of the plan and the 150 um of the target is
   left for the legaliser, which spreads each cluster round its place.
2. It adds clusters until every register of the control logic (register
   bank, ring link, BIST controller, output stage, frame counter and the
   release 1.1 threshold logic) has one within 120 um, so that clusters
   stand denser where most fixes are expected.
3. It keeps cluster places out of the elbow's crowded gcells, (878, 806)
   to (965, 893) um: the tightest area of release 1.0's global route,
   (907.2, 835.2) to (936.0, 864.0) um at 101%, grown by one gcell on
   every side. Clusters there stand at the area's edge.

Every input of a spare cell is tied low through a tie cell of its own
cluster, eight inputs at most for each tie cell, and every output is left
open. A spare flip-flop therefore sits in reset with its clock held low. No
spare is on a clock tree or a scan chain. The tie nets are routed on Metal1
and Metal2 only, so that a metal-only change cuts a spare input from its
tie on those layers.

Decap cells
-----------

Once the clusters are legalised, the free row space takes the kit's decap
cells (``sg13g2_decap_8`` and then ``sg13g2_decap_4``), and the gaps that
are too narrow for them take fill cells. The need and the capacitance
placed are derived in the decoupling document.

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
