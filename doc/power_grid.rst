Power grid
==========

The core is fed from its twelve core supply pads, six for VDD and six for
VSS. Each pad is joined to a TopMetal1 and TopMetal2 ring that runs just
inside the pads. Vertical TopMetal1 straps and horizontal TopMetal2 straps
cover the L and reach out across the gap to the ring. Only the TopMetal2
straps cross the keep-out, so the pads beside it on North and East feed the
West strip over them and the South strip over the East side of the ring.
Metal1 rails run under the cells, with a via stack up to TopMetal1 wherever
a strap of their net crosses them. Each SRAM has Metal5 straps across its
Metal4 supply bars (``VDD!``, ``VDDARRAY!`` and ``VSS!``), joined up to the
TopMetal1 straps.

The grid is designed for 50 mW, 1.25 times the 40 mW estimate of the peak
workload in the core, at 1.08 V. Sign-off measured 32.7 mW in the core at
the peak (53.8 mW with the pads, runs signoff_2 and signoff_6), so the grid
carries 40.9 mW at 1.25 times the peak, inside its design point. Its drop
and current at that power are recorded in the runs folder (grid_2, and
grid_3 for the layout of release 1.0).

Structure
---------

==================== ========== ======== ============================================
Element              Layer      Width    Place
==================== ========== ======== ============================================
Ring, VDD            TopMetal1  25 um    10 um inside the pads; TopMetal1 on West
                     TopMetal2           and East, TopMetal2 on North and South
Ring, VSS            as VDD     25 um    5 um inside the VDD ring
Straps               TopMetal1  6 um     every 80 um for each net, VSS at 20 um and
                                         VDD at 60 um from the core's west edge,
                                         over the L and out to the ring
Straps               TopMetal2  10 um    every 100 um for each net, VSS at 20 um and
                                         VDD at 70 um from the core's south edge,
                                         across the whole core and out to the ring
Rails                Metal1     0.44 um  every row boundary
Rail stacks          Via1 to    4 cuts   where a TopMetal1 strap crosses a rail of
                     TopVia1    at most  its net
SRAM straps          Metal5     4 um     every 20 um for each net, 10 um apart, over
                                         each SRAM, with Via4 to the Metal4 bars and
                                         TopVia1 to the TopMetal1 straps
Pad links            TopMetal1  24 to    one for each core supply pad, from the pad's
                     TopMetal2  64 um    inner supply pin to its ring, in fingers of
                                         at most 28 um, 5 um apart
==================== ========== ======== ============================================

A VDD pad's inner pin is on TopMetal2 and a VSS pad's on TopMetal1, and the
pad's own metal blocks the other layer there. The grid generator's pad
connection joins only the VDD pads on West and East, and every signal pad's
supply pin as well, so a post-grid hook draws the twelve links instead. A
link runs straight to its ring and, where it would cross the other ring on
the same layer, changes to the other top layer for the crossing. It keeps
5 um from every strap of either net on its layers. Metal wider than 30 um
needs slits (the kit's Slt.c rules), so a link is drawn as two or three
parallel fingers of at most 28 um with 5 um between them, and each finger
has its own via arrays. The rail stacks are held
to 4 cuts across, so that each strap blocks only about 1.5 um of the
Metal2 to Metal5 tracks under it.

The flow prints each link's feed point, the middle of the link where it
meets the pad pin. These are the points to give sign-off as the supplies'
sources. On the first floorplan they were as below.

============== ====== ========== ==================== ============== ====== ========== ====================
Pad            Net    Layer      Feed point (um)      Pad            Net    Layer      Feed point (um)
============== ====== ========== ==================== ============== ====== ========== ====================
u_pad_vdd_w1   VDD    TopMetal2  (289.00, 513.75)     u_pad_vss_w1   VSS    TopMetal1  (309.00, 1267.25)
u_pad_vdd_w2   VDD    TopMetal2  (289.00, 1978.75)    u_pad_vss_e1   VSS    TopMetal1  (2111.00, 1817.50)
u_pad_vdd_e1   VDD    TopMetal2  (2131.00, 1714.25)   u_pad_vss_n1   VSS    TopMetal1  (1711.36, 2111.00)
u_pad_vdd_e2   VDD    TopMetal2  (2131.00, 1890.00)   u_pad_vss_n2   VSS    TopMetal1  (1872.36, 2111.00)
u_pad_vdd_n1   VDD    TopMetal2  (1791.86, 2131.00)   u_pad_vss_s1   VSS    TopMetal1  (594.72, 309.00)
u_pad_vdd_s1   VDD    TopMetal2  (1232.36, 289.00)    u_pad_vss_s2   VSS    TopMetal1  (1973.86, 309.00)
============== ====== ========== ==================== ============== ====== ========== ====================

Limits
------

The sheet resistances and DC current limits are those of the technology
LEF that the flow uses. Its current limits are in mA per um of width for
wires and in mA per cut for vias. The design limit is 70% of them at
50 mW, and the loads below are given as shares of that 70%.

============ ============ ============ ==============
Layer        Ohm/square   DC limit     70% limit
============ ============ ============ ==============
Metal1       0.135        1 mA/um      0.70 mA/um
Metal2-5     0.103        2 mA/um      1.40 mA/um
TopMetal1    0.021        15 mA/um     10.5 mA/um
TopMetal2    0.0145       16 mA/um     11.2 mA/um
Via1-4       20 per cut   0.4 mA/cut   0.28 mA/cut
TopVia1      4 per cut    1.4 mA/cut   0.98 mA/cut
TopVia2      2.2 per cut  10 mA/cut    7.0 mA/cut
============ ============ ============ ==============

At 1.08 V the supply current is 37.0 mA at 40 mW and 46.3 mA at 50 mW on
each rail. The static drop may be 1.6% of 1.08 V, 17.3 mV, at 40 mW on
each rail, which is 2% at 50 mW.

Derivation
----------

All figures in this section are estimates. The SRAMs' power comes from
their slow-corner Liberty, which gives 29.2 pJ a read for a lane and 28.0
and 22.0 pJ a write and a read for an alignment buffer. A lane reads every
cycle (3.5 mW) and an alignment buffer writes and reads once a frame
(2.0 mW), so the six SRAMs take 16.5 mW and the logic the remaining
23.5 mW of the 40 mW. Spread over the 0.88 mm2 of rows in the L, the logic
draws 2.5e-5 mA/um2, and twice that is assumed where the cells are
densest.

The pads. With six pads a rail, each carries 7.7 mA at 50 mW if they share
evenly. A pad is allowed twice that, 15.4 mA. The narrowest link is 24 um
of TopMetal1 and 85 um long, 0.074 ohm, so it drops 0.9 mV at 40 mW and
carries 0.64 mA/um at 50 mW, 6% of its limit. The smallest via array of a
link has 144 TopVia2 cuts, 0.11 mA a cut.

The ring. A 25 um ring has 0.84 mohm/um on TopMetal1 and 0.58 mohm/um on
TopMetal2. The longest feed is from the East pads beside the keep-out down
to the South strip, about 750 um. If two pads' current, 12.3 mA at 40 mW,
leaves the ring evenly along that run, the drop is 12.3 mA x 0.84 mohm/um x
750 um / 2 = 3.9 mV. At 50 mW the ring carries at most 0.62 mA/um, 6% of
its limit.

The straps. A TopMetal1 strap over the West strip is 1,470 um long, fed at
both ends, and serves an 80 um wide band, so its drop is
J x 80 um x (1,470 um)^2 x 0.021 ohm / (8 x 6 um) = 1.9 mV. A TopMetal2
strap across the South strip, fed at both ends and serving 100 um, drops
1.0 mV. The two layers share the load, so the mesh adds less than 2 mV. At
twice the mean density and 50 mW, a TopMetal1 strap carries 7.3 mA
(1.2 mA/um, 12% of its limit) and a TopMetal2 strap 9.1 mA (8%).

The rails. Stacks of one net are 80 um apart along a rail, which serves one
row height of cells. At twice the mean density a rail carries
1.9e-4 mA/um at 40 mW, so a stack takes 0.015 mA and a rail segment drops
0.05 mV. A stack of four Via1 to Via4 cuts and TopVia1 is about 21 ohm,
0.3 mV. At 50 mW each cut carries 5 uA (2% of its limit) and the rail
0.02 mA/um (3%).

The SRAMs. A lane draws 4.1 mA at 50 mW over its nine or ten Metal5
straps of each net, so a strap carries 0.42 mA (0.11 mA/um, 8% of its
limit), and each of its five TopVia1 arrays of 24 cuts about 0.08 mA. The
drop in the SRAM straps is below 0.1 mV.

======================== ============== ====================
Part                     Drop at 40 mW  Highest load, 50 mW
======================== ============== ====================
Pad link                 0.9 mV         6%
Ring                     3.9 mV         6%
Straps                   2.0 mV         12%
Rails and stacks         0.4 mV         3%
SRAM straps              0.1 mV         8%
Total                    7.3 mV (0.68%)
======================== ============== ====================

The budget leaves more than half of the 17.3 mV, because the drop inside
the SRAMs and the pads is not counted here, and the SRAMs draw about 22%
more at the typical corner than at the slow one.

An analysis of the grid in the flow gives a second estimate. On the first
placed netlist, with 16.5 mW in the SRAMs as above and 23.5 mW spread over
the standard cells by area, and the supply pads as sources, the worst drop
was 4.0 mV (0.37%) on VDD and 4.1 mV (0.38%) on VSS at 40 mW, and 5.0 and
5.2 mV at 50 mW. The highest currents at 50 mW were 15.5 mA through a VDD
pad's TopMetal2 pin, 12.9 mA in a TopMetal1 pad link, 2.8 mA in a TopVia2
array and 0.05 mA in a rail stack, all below 10% of their limits. The sign-off IR check, with the workload's activity
and extracted parasitics, measures the grid as built.

TopMetal2 spacing
-----------------

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (TM2.bR). The technology LEF that the flow uses
does not have this rule, so the grid keeps it by construction. The ring's
VDD and VSS lines are 5 um apart, the straps of the two nets 40 um or more,
and the pad links keep 5 um from any other TopMetal2. On the first
floorplan the closest pair of wide, parallel TopMetal2 lines was 5.0 um
apart, and the kit's via and top metal rules found nothing on the grid.
