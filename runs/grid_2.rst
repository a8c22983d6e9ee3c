Grid current and scaled drop at the measured peak
=================================================

Run grid_2 is ``make check-grid SIGNOFF_FULL=build/signoff/full3
GRID_MAPS=runs`` on the final DEF of route_3 and on the solver tables that
the full run signoff_2 wrote for VDD and VSS. It replaces grid_1, whose
tables came from a power figure averaged over the whole workload run
rather than its saturated window (see signoff_2).

signoff_2 measured 53.82 mW over the saturated window of the workload, of
it 21.10 mW in the pads, whose own current its grid analysis leaves out,
so the core rails carried 32.73 mW, against the 40 mW that the grid's
derivation estimated for the core (14.74 mW of it in the SRAMs, against
16.5 mW). Every current and drop below is the workload's
scaled by 1.25, which is 40.9 mW in the core. Loads are shares of 70% of
the technology LEF's DC limits, and the drop limit is 2% of 1.08 V,
21.6 mV.

The check passed. All 161,956 VDD segments and 158,803 VSS segments were
matched to a wire, via array or pin of their net, and none was over its
limit. The worst drop of the tables, 2.522 mV, equals signoff_2's
``ir_drop_mv``.

Drop
----

===== ============== ================ ============ ===================================
Net   signoff_2      At 1.25 x        Share of     Worst pin
                                      21.6 mV
===== ============== ================ ============ ===================================
VDD   2.522 mV       3.153 mV         14.6%        FILLER_148_2317 (1587.36, 1035.72)
VSS   2.423 mV       3.029 mV         14.0%        FILLER_120_1755 (1317.60, 926.10)
===== ============== ================ ============ ===================================

Current
-------

The highest loads by element, at 1.25 times the peak:

======================== ====== ====== =============================================
Element                  VDD    VSS    Worst place
======================== ====== ====== =============================================
Cell pins (Metal1)       19.3%  27.2%  a cell's VSS pin at (1611.07, 691.41)
Metal1 rails             13.3%  15.2%  beside a rail stack
TopVia1, strap arrays    12.4%  11.6%  SRAM strap array at (1094.51, 545.85) (VDD)
TopMetal2                20.5%  6.9%   east finger of u_pad_vdd_s1's link at
                                       (1246.72, 289.00) (VDD)
TopMetal1                5.6%   6.0%   ring, and u_pad_vss_s1's pad pin (VSS)
Rail stacks, Via1-Via4   3.8%   3.0%   rail stack at (1014.72, 1338.12) (VDD)
Metal4 and Metal5        4.7%   5.5%   SRAM supply bars and straps
TopVia2, pad links       2.7%   5.3%   u_pad_vss_w1's link arrays (VSS)
======================== ====== ====== =============================================

The link fingers carry the pad current in narrower metal than the single
links of grid_1. The highest, the south VDD link's east finger, is 20.5%
of its limit where grid_1 read 8.2% for the whole link at a power figure
that was too low by 47%. The check names this segment a strap, because the
DEF gives the links the shape type of a stripe. The cell pins are the
solver's links inside one cell's pin, not grid metal.

Maps
----

``scripts/grid_maps.py`` drew the maps from the check's results:
``runs/tcc_grid_vdd_drop.png`` and ``runs/tcc_grid_vss_drop.png`` show the
drop at 1.25 times the peak over the core, and
``runs/tcc_grid_vdd_current.png`` and ``runs/tcc_grid_vss_current.png``
the load of each segment as a share of its limit. The maps of grid_1 were
replaced.

Not checked
-----------

The drop inside the SRAMs and inside the pads is not in the solver's
tables, and the pads' own current is left out. The SRAMs' power rests on
their slow-corner Liberty, so their share of the figures is an estimate.
The width that a solver segment runs in is estimated from the DEF shapes
around it, as in grid_1.
