Grid current and scaled drop of the channel layout
==================================================

Run grid_3 is the grid check of ``make signoff`` on the clean checkout of
commit 07e47a4 (run signoff_6): ``make check-grid`` on the final DEF and on
the solver tables that signoff_6 wrote for VDD and VSS, followed by
``scripts/grid_maps.py``, whose maps replace those of grid_2 in ``runs/``.

signoff_6 measured 53.81 mW over the saturated window of the workload, of
it 21.09 mW in the pads, whose own current its grid analysis leaves out,
so the core rails carried 32.72 mW (14.76 mW of it in the SRAMs). Every
current and drop below is the workload's scaled by 1.25, which is 40.9 mW
in the core. Loads are shares of 70% of the technology LEF's DC limits,
and the drop limit is 2% of 1.08 V, 21.6 mV.

The check passed. All 159,107 VDD segments and 155,518 VSS segments were
matched to a wire, via array or pin of their net, and none was over its
limit. The worst drop of the tables, 2.501 mV, equals signoff_6's
``ir_drop_mv``. Each of the five planted cases of the check failed as it
should.

Drop
----

===== ============== ================ ============ ===================================
Net   signoff_6      At 1.25 x        Share of     Worst pin
                                      21.6 mV
===== ============== ================ ============ ===================================
VDD   2.501 mV       3.126 mV         14.5%        FILLER_142_2396 (1625.28, 1013.04)
VSS   2.492 mV       3.115 mV         14.4%        FILLER_147_2052 (1460.16, 1031.94)
===== ============== ================ ============ ===================================

Both worst pins lie in the top rows of the South strip, east of the
elbow and just below the keep-out.

Current
-------

The highest load of each kind of element, at 1.25 times the peak:

========================== ====== ====== ===================================================
Element                    VDD    VSS    Worst place
========================== ====== ====== ===================================================
Cell pins (Metal1)         21.6%  24.0%  a cell's VDD pin at (1343.33, 1036.11), a cell's
                                         VSS pin at (1531.87, 654.26)
Metal1 rails               14.9%  13.3%  beside a rail stack
TopMetal2 straps and links 20.5%  3.2%   east finger of u_pad_vdd_s1's link at
                                         (1246.72, 289.00) to (1246.72, 342.50) (VDD)
TopMetal2 ring             2.8%   6.9%   (1935.00, 372.50) (VSS)
TopVia1 strap arrays       12.3%  11.3%  SRAM strap array at (1094.51, 545.85) (VDD),
                                         (492.62, 1165.82) (VSS)
TopMetal1 ring and straps  5.6%   6.0%   ring at (349.36, 638.58) (VDD), u_pad_vss_s1's
                                         pad pin at (594.72, 318.00) (VSS)
TopMetal1 pad links        n/r    5.3%   u_pad_vss_w1's link (VSS)
TopVia2 pad-link arrays    2.7%   5.3%   u_pad_vdd_w1's link at (331.61, 523.88),
                                         u_pad_vss_w1's at (325.01, 1259.12)
Rail stacks, Via1 to Via4  3.6%   3.4%   rail stack at (1014.72, 1345.68) (VDD)
Metal4 and Metal5          4.7%   5.4%   SRAM supply bars and straps
========================== ====== ====== ===================================================

The VDD links from the south and west pads feed TopMetal2 and the VSS links
feed TopMetal1 (the flow's pad-link report), hence the different layers
of each rail's worst link. The check names the link fingers
straps, because the DEF gives the links the shape type of a stripe. The
cell pins are the solver's links inside one cell's pin, not grid metal.

Against grid_2 (route_3's layout) the drop fell from 3.153 to 3.126 mV on
VDD and rose from 3.029 to 3.115 mV on VSS at 1.25 times the peak, and the
worst load, a cell's VSS pin, fell from 27.2% to 24.0%. The channel beside
lane A moved cells but not the grid.

Maps
----

``runs/tcc_grid_vdd_drop.png`` and ``runs/tcc_grid_vss_drop.png`` show the
drop at 1.25 times the peak over the core, and
``runs/tcc_grid_vdd_current.png`` and ``runs/tcc_grid_vss_current.png``
the load of each segment as a share of its limit.

Not checked
-----------

The drop inside the SRAMs and inside the pads is not in the solver's
tables, and the pads' own current is left out. The SRAMs' power rests on
their slow-corner Liberty, so their share of the figures is an estimate.
The width that a solver segment runs in is estimated from the DEF shapes
around it, as in grid_1 and grid_2.
