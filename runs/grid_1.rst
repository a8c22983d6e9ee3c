Grid current and scaled drop
============================

Run grid_1 is ``make check-grid GRID_MAPS=runs`` on the final DEF of the
flow (``build/flow/6_final.def``, byte for byte the layout that signoff_1
read) and on the solver tables that signoff_1's IR check wrote for VDD and
VSS. signoff_1 measured 28.76 mW over the workload, of it 13.01 mW in the
pads, whose own current its grid analysis leaves out, so each core rail
carried 15.7 mW. Every current and drop below is that of the workload
scaled by 1.25. Current loads are given as shares of 70% of the technology
LEF's DC limits, and the drop limit is 2% of 1.08 V, 21.6 mV.

The check passed. All 161,103 VDD segments and 158,004 VSS segments were
matched to a wire, via array or pin of their net in the DEF, and none was
over its limit.

Drop
----

===== ============== ================ ============ ===================================
Net   signoff_1      At 1.25 x        Share of     Worst pin
                                      21.6 mV
===== ============== ================ ============ ===================================
VDD   1.678 mV       2.098 mV         9.7%         FILLER_148_2318 (1587.84, 1035.72)
VSS   1.556 mV       1.945 mV         9.0%         FILLER_146_2239 (1549.92, 1024.38)
===== ============== ================ ============ ===================================

The worst VDD drop of the tables equals signoff_1's ``ir_drop_mv``, 1.678
mV, which the check compares. signoff_1 names another pin with the same
drop.

Current
-------

=========== ============ ====== ====== ==================================================
Layer       70% limit    VDD    VSS    Worst place (net)
=========== ============ ====== ====== ==================================================
Metal1      0.70 mA/um   18.6%  23.8%  a cell's VSS pin at (1611.07, 691.41) (VSS)
Via1        0.28 mA/cut  3.6%   2.9%   rail stack at (614.83, 1307.88) (VDD)
Metal2      1.40 mA/um   0.2%   0.2%   bond pad of u_pad_vdd_s1 (VDD)
Via2, Via3  0.28 mA/cut  3.6%   2.9%   the same rail stack (VDD)
Metal3      1.40 mA/um   0.2%   1.0%   pad pin of u_pad_vss_w1 (VSS)
Metal4      1.40 mA/um   2.0%   2.2%   SRAM VSS! bar of u_align_b (VSS)
Via4        0.28 mA/cut  3.6%   2.9%   the same rail stack (VDD)
Metal5      1.40 mA/um   1.2%   1.8%   SRAM strap at (1842.28, 498.50) (VSS)
TopVia1     0.98 mA/cut  4.1%   3.8%   SRAM strap array at (1094.51, 545.85) (VDD)
TopMetal1   10.5 mA/um   2.3%   5.9%   pad link of u_pad_vss_s2 at (2003.26, 373.48) (VSS)
TopVia2     7.0 mA/cut   0.8%   3.5%   pad link array of u_pad_vss_w1 (VSS)
TopMetal2   11.2 mA/um   8.2%   4.8%   pad link of u_pad_vdd_s1 at (1246.72, 289.00) (VDD)
=========== ============ ====== ====== ==================================================

By part of the grid, the highest loads were as follows.

======================== ====== ======
Part                     VDD    VSS
======================== ====== ======
Metal1 rails             13.2%  14.7%
Rail stacks              3.6%   2.9%
TopMetal1 straps         1.4%   1.2%
TopMetal2 straps         0.7%   0.9%
Rings                    2.3%   3.3%
Pad links                8.2%   5.9%
Pad link arrays          0.8%   3.5%
Pad pins                 2.2%   2.5%
Bond pads                0.6%   0.5%
SRAM straps and arrays   4.1%   3.8%
Cell pins (Metal1)       18.6%  23.8%
======================== ====== ======

The most loaded grid metal is the Metal1 rail beside a rail stack, where
the stack's whole current enters the rail. The cell pins are higher, but
their segments are the solver's links inside one cell's pin, not grid
metal. The highest load of a pad link is the 5.25 mA of u_pad_vdd_s1, which
the solver sends along the east edge of the 28.72 um link.

Maps
----

``scripts/grid_maps.py`` drew the maps from the check's results:
``runs/tcc_grid_vdd_drop.png`` and ``runs/tcc_grid_vss_drop.png`` show the
scaled drop at every cell pin, and ``runs/tcc_grid_vdd_current.png`` and
``runs/tcc_grid_vss_current.png`` the highest share in each pixel, on a
square-root colour scale. On both rails the drop is highest in the south
strip of the L, near (1590, 1035).

The failing case
----------------

``make check-grid-cases`` writes a small grid (a TopMetal1 and a TopMetal2
strap, a rail with a full stack, and a bond pad) with the generator in
``tests/cases/grid_current`` and runs the check on six sets of tables. The
passing set passed, and each of the other five failed as it should:

=============== ======================================================
Case            Result
=============== ======================================================
wire_over       TopMetal1 strap at 12.500 mA/um, 119% of 10.50
via_over        TopVia2 array at 8.333 mA/cut, 119% of 7.00
unmatched       2 unmatched segments: a TopMetal1 wire where the net
                has none, and a Via1 with no array within 5 um
drop_over       VDD drop 22.50 mV over 21.6 mV
report_mismatch the tables give 5.000 mV and the report 3.000 mV
=============== ======================================================

Method and weak points
----------------------

The solver tables give each link's ends and current, but no width. The
check finds the metal under a link from the DEF's special wires, the via
arrays with their cuts, and the supply pins of pads, bond pads, SRAMs and
cells. Wide metal is meshed by the solver into parallel runs, so a run is
given the strip of metal up to half way to its neighbouring runs, at the
narrowest of three places along it. A via link is given the cuts of its
array that lie nearest to it. Both rules are estimates of the solver's own
resistors, and err high where the mesh is coarse: the u_pad_vdd_s1 link
above is rated over a 7.18 um strip, and several SRAM strap arrays over a
single cut of their 24.

These were not checked:

- The metal inside a pad between its bond pad and its core-side pin,
  because the solver joins all shapes of a pad's supply pin into one node,
  and the pads' own current (13.01 mW in signoff_1).
- IOVDD and IOVSS, which signoff_1 did not analyse.
- The metal inside the SRAMs beyond their pin shapes.
- Peak and RMS limits, which the technology LEF does not give, and any
  temperature derating of the DC limits, which are taken as written.
- Voltages of grid nodes between the cells, since the voltage table holds
  only cell and pad pins. The drop maps show those pins.

The check needs a finished sign-off run and the DEF that run read. If the
flow writes a new DEF after the run, the tables and the layout no longer
agree, which shows as unmatched segments only where the grid has moved.
``make ci`` does not run ``check-grid-cases``.
