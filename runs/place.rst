Placement closure
=================

The first full-size netlist (NUM_GROUPS 10, 22,349 logic cells, 3,236
registers) was placed in the designed floorplan and timed at the slow corner
with the functional constraints, ideal clocks and wires estimated from the
placement.

place_1: ripple adders in the group trees
-----------------------------------------

The worst paths all ended at the group trees' sums::

   Startpoint: u_core.u_datapath.u_tree[8].u_group_tree.partial[48]
   Endpoint:   u_core.u_datapath.u_tree[8].u_group_tree.sum[22]
   ...  sg13g2_nand2_1 / sg13g2_o21ai_1 alternating, 20 stages
   1.679  1.298  9.067 ^ _26249_/Y (sg13g2_xnor2_1)
                -1.764   slack (VIOLATED)

Stage two of each tree held a 3:2 compression and the whole 23-bit
carry-propagate add, and synthesis had built the add as a ripple chain of
about 40 gates. Writing the add as one 3-operand sum (place_2), or as a
hand-written prefix network, did not change that: synthesis rebuilt both
as chains, and the placed slack was -2.17 ns.

place_3: add split across the stages
------------------------------------

Stage one now reduces the nine energies to two vectors and adds their low
8 bits; stage two adds the high 15 bits and the low carry. Synthesis also
builds for speed against a clock 1 ns shorter than the specification's
(tools). The tree paths came within -0.6 ns before any repair. Two new
failures showed up:

- ``A_DATA[3]`` to ``u_core.u_ring_link.frame_shift[29]/SCD`` at -6.909 ns.
  The stitched chains link registers of clocks that no functional path
  joins (here A_CLK into RING_CLK), and the scan flop checks its scan
  input whatever SCAN_EN is. The two clocks have no common period, so the
  timer paired unrelated edges.
- The flow's own check found one unconstrained endpoint (the ``OUT_CLK``
  port, a forwarded clock source) and 32 open supply pins on the 16
  scan-out muxes that the stitching adds.

Fixes: the stitching now runs a global connection after adding its muxes,
the placed-timing check leaves clock source ports out of the unconstrained
endpoints, and the scan links between unrelated clocks are bounded like
crossings (8 ns, hold cut) in every mode. A first attempt false-pathed the
scan inputs in the functional modes instead; early sign-off rejected it,
because a false path removes the bound that sign-off asks of each
crossing::

   FAIL  constrained  31 of 33 items passed
     fail crossings/func: CLK to A_CLK: no bound on the paths to
       u_core.u_datapath.u_port_a.first_half[11]$_DFF_NN0_/SCD ...

place_4 and place_5: post-place repair
--------------------------------------

With the flow's post-placement timing repair (stage 3_6), setup and hold
are met with ideal clocks:

============== ======== ======== ========
Run            WNS (ns) TNS (ns) Hold (ns)
============== ======== ======== ========
place_3 (3_5)  -6.909   -25.242  -0.042
place_4 (3_6)  +0.422   0.000    +0.084
place_5 (3_6)  +0.151   0.000    +0.084
============== ======== ======== ========

The remaining near-critical paths in place_5 are the BIST and table-access
drivers into the SRAM BIST pins and the register-read path of the register
bank. Early sign-off on the place_5 layout passes lock, constrained (33 of
33), exceptions and sdc (42 of 42). The floorplan check passes all its
items, with 47.0% of the rows in the L used.

Not checked in these runs: clock trees (ideal clocks), parasitics from
routing, the fast corner, and the scan, capture and BIST modes' timing.
