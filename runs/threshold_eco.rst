Group threshold ECO
===================

Release 1.1 adds ``GROUP_THRESHOLD`` as an ECO on the routed release 1.0
database (the group threshold ECO document gives the plan). These runs
brought the edit script to its final form. Each started from release 1.0's
final database of run signoff_7 and ran the edit, release 1.0's three
repair passes, the final report and the seal with ``make eco-gds``. Slacks
are those of the repair passes on OpenROAD's extraction (slow corner,
capacitance times 1.12), before and after the functional setup pass.

======= ============================================ ===== ================ ======= ======================
Run     Change                                       Cells Setup (ns)       Nets    Result
                                                     added before, after    routed
                                                                            again
======= ============================================ ===== ================ ======= ======================
eco_1   ECO logic synthesised for area (217 cells)   286   -3.590, -3.590   n/r     compares built as
                                                                                    ripple chains of 24
                                                                                    gates
eco_2   logic for speed (283 cells), threshold at    594   +0.326, +0.503   n/r     285 wire buffers on
        2.5 ns; wires buffered every 400 um                                         148 nets
eco_3   no wire-length limit                         350   +0.088, +0.507   761     4 old cells moved by
                                                                                    the edit's resizing
eco_4   old cells held at size in the edit           354   +0.070, +0.503   771     3 old cells moved by
                                                                                    the repair passes;
                                                                                    241 untouched nets
                                                                                    moved
eco_5   untouched nets held in the route, antenna    350   +0.070, +0.507   n/r     140 untouched nets
        repair left to the router                                                   moved by the edit
eco_6   old cells held through the repair passes     n/r   +0.070, +0.504   n/r     the 0.5 ns pass took
                                                                                    17 endpoints and
                                                                                    added 102 buffers
eco_7   functional setup pass at 0.2 ns              354   +0.070, +0.205   673     frozen placement
                                                                                    passes
======= ============================================ ===== ================ ======= ======================

eco_1. The ECO logic was first synthesised for area. The compares came out
as ripple chains, and the first pass found 31 endpoints of the word register
short, the worst by 3.590 ns::

   u_core.u_reg_bank.group_threshold[1]$_DFFE_PN0P_/Q    3.105
   eco_threshold_183/Y (sg13g2_inv_1)                     3.988
   ... 22 more gates of the compare ...
   eco_threshold_269/Y (sg13g2_nor2b_1)                  13.495
   u_core.u_datapath.u_output.word_flipped[1]$_DFFE_PN0P_/D  slack -3.590

The functional pass could not mend a path that far short. The logic is now
synthesised for speed with the threshold arriving 2.5 ns into the cycle
(283 cells), and the threshold paths keep 1.7 ns at the slow corner.

eco_2 and eco_3. Buffering every wire over 400 um added 285 buffers, most
of them on the scan links to distant chains, which need none at the 40 ns
shift clock. Without the limit the edit's repair added 41 buffers for the
fanout, slew and capacitance of the touched nets. The partial sign-off of
eco_3 (``--only`` every layout, logic and timing check) passed DRC with no
marker, LVS, slack, clocks, electrical, equivalence and rtl, and failed
frozen placement: the edit's repair had resized four old cells (two reset
buffers among them), which legalisation then moved by up to 13 um. The
routing check's top-layer item failed as in release 1.0, on the 68
bond-pad ports (the ``tool:`` row, retried here with sign-off 1.6d).

eco_4 and eco_5. With the old cells held at their size in the edit, the
functional pass still resized three old cells, which then moved by half a
site. The routed nets were counted from the two DEFs: 354 new nets, 176
old nets with changed pins, and 241 old nets whose pins did not change.
The antenna repair on global routes had put bridges into 85 nets, untouched
ones among them (two that were read had a new Metal4 and a new Metal5 jump)
although sign-off had passed them, and the router had moved others to reach
the new cells' pins.
Leaving antenna repair to the router, which cures only the nets that it
routes, and holding the untouched nets under dont_touch during the route
brought the moved neighbours to 140.

eco_6 and eco_7. With the old cells held through the repair passes as well,
the functional pass at release 1.0's margin of 0.5 ns took 17 endpoints,
release 1.0's own group tree paths among them, and added 102 buffers. The
ECO's pass keeps 0.2 ns instead. It then takes the two reply register bits
whose read path gate was placed 181 um from its inputs, because the rows
around the reply register are full, and mends them by sizing new cells.
The ECO's frozen items all pass on eco_7's layout.

The clean build of run signoff_eco_1 (``runs/release_1_1.rst``) ran the same
scripts as eco_7 and printed the same counts at every step: 283 cells of
ECO logic, 350 cells added by the edit with 41 repair buffers, 523 nets
routed again by the edit, the functional pass from +0.070 to +0.205 ns by
sizing two new cells, and four hold buffers. Sign-off's frozen check
passed on it, with 354 cells added and none removed, resized or moved, and
673 nets routed again.
