Decoupling capacitance
======================

The core draws most of its charge in a burst after each rising edge of
``CLK``, when the clock tree, the registers and all six SRAMs switch
together. Capacitance between ``VDD`` and ``VSS`` on the die supplies the
burst, and the pads refill it over the rest of the cycle. Every figure here
is an estimate from ``scripts/decap_need.py``, on the power of run
signoff_r3_1 (release 3.0, slow corner, sustained workload). To repeat it,
set ``PDK_ROOT`` and ``FLOW_HOME``, put ngspice on the path and run::

  python3 scripts/decap_need.py build/signoff/<folder> --run <run>

Charge
------

Run signoff_r3_1 measured 25.83 mW in the core at 1.08 V and 125 C, of the
chip's 46.91 mW. The standard cells take 11.10 mW (7.07 mW internal,
4.00 mW switching, 0.03 mW leakage), of which the clock tree takes 2.87 mW,
the registers 5.47 mW and the combinational logic 2.76 mW. The SRAMs take
14.73 mW, nearly all internal. The pads' 21.08 mW is left out, as in the
grid design. In the simple form the core draws 1.25 x 25.83 mW / (1.08 V x
120.24 MHz) = 248.6 pC a cycle. The table takes the SRAMs from their slow
Liberty energy instead, on the worst edge, at which every lane reads and
every alignment buffer writes.

====================== ========================================== ========
Part                   Basis                                      Charge
====================== ========================================== ========
Standard cells         1.25 x 11.10 mW / (1.08 V x 120.24 MHz)    106.8 pC
Lanes, 3 x 512x32      3 reads of 29.17 pJ / 1.08 V               81.0 pC
Alignment, 3 x 256x32  3 writes of 28.01 pJ / 1.08 V              77.8 pC
Total                                                             265.7 pC
====================== ========================================== ========

The burst is taken as 2.83 ns, 34% of the cycle: the clock arrival at the
registers (2.39 ns, signoff_r3_1) plus the clock-to-output of
``sg13g2_sdfrbpq_1`` (0.44 ns, slow Liberty). The SRAMs' data come 5.19 and
6.45 ns after their clock (datasheets), which give no current waveform, so
their whole access charge is counted in the burst, as is the combinational
logic's. The pads carry the mean current, 29.9 mA, or 84.6 pC within the
burst. Faster help from the package is left out because the project has no
package model, so the capacitance must supply 181.1 pC. In BIST the six
SRAMs all write (175.1 pC) while most logic is idle, and at the typical
corner they draw 9% more against an 11% higher bar, so neither is worse.

Droop bar
---------

The bar is 5% of 1.08 V, 54 mV, at the bottom of the droop and on top of
the static drop (2.49 mV at 1.25 x the peak in signoff_r3_1, against the
specification's 2%). Between the kit's slow libraries at 1.08 V and 1.35 V,
cell delay changes by 1.71% for each 1% of supply (median of ten common
cells), so a 54 mV droop slows a cell by 8.6% at its bottom and by about
half that over a cycle in which the capacitance refills. Timing was signed
off at a fixed 1.08 V, so this has to fit within the 5% late derate, and
the 0.956 ns setup slack stays as margin. The need is 181.1 pC / 54 mV =
**3.35 nF**.

On release 1.1's power (run signoff_eco_1, 33.07 mW in the core) the need
was 4.28 nF, or 4.06 nF from decap cells, the figure later quoted for
releases 1.3 and 2.0. It fell because the clock gates of release 2.0
(*Power and clock gating*) cut the standard cells from 18.31 to 11.10 mW,
while the SRAMs' charge on the worst edge comes from their Liberty and
stays at 158.8 pC.

Capacitance already there
-------------------------

A net that does not switch holds its capacitance between the supplies
through its driver, but only about half of it couples to the other rail.
The idle logic is therefore half of the input pin capacitance (Liberty, all
58,845 placed cells, of which the 28,959 decap cells have no input pin) and
wire capacitance (slow extraction, signoff_r3_1) of the 89.7% of nets that
do not switch in a cycle, a share derived from the switching power. The
SRAMs give their bit cells and fill capacitors (4 and 8 wide), counted in
their netlists and simulated with the kit's models.

======================= ======================================= =======
Source                  Basis                                   C
======================= ======================================= =======
Idle logic              0.5 x 0.897 x (226.2 + 327.6) pF        248 pF
SRAM bit cells          3 x (16,384 + 8,192) x 2.01 fF          147.9 pF
SRAM fill capacitors    3 x 416 x 18.98 + 3 x 162 x 37.31 fF    41.8 pF
Total                                                           438 pF
======================= ======================================= =======

Both estimates are weak. The wire figure includes coupling between
signals, the half is a rule of thumb, cell-internal nodes and N-well
junctions are left out, and the bit cells have the model's default junction
sizes, so only half of the total, 219 pF, is counted.

Decap cells
-----------

Each cell is an NMOS with its gate on ``VDD`` and a PMOS with its gate on
``VSS``, with source, drain and bulk on the other rail (kit netlist, two
fingers each in ``sg13g2_decap_8``). The drawn figure is W x L x Cox with
the oxide thickness of *SG13G2 Process Specification*, Rev. 1.2, section
2.16 (TGOXPW 2.65 nm for the NMOS, TGOXNW 2.45 nm for the PMOS), 13.03 and
14.09 fF/um2. The model figure is the cell simulated at its supply with the
kit's PSP models (oxide parameter ``toxo``), and the count uses its slow
value. Leakage, nearly all through the gate, is the Liberty's.

============== ========== ========== ====== ======= ============= ====== ==================
Cell           NMOS W / L PMOS W / L Area   Drawn   Model, slow / Slow   Leakage, slow /
               (um)       (um)       (um2)  (fF)    typical (fF)  fF/um2 typical / fast (pW)
============== ========== ========== ====== ======= ============= ====== ==================
sg13g2_decap_4 0.42 / 1.0 1.0 / 1.0  7.26   19.6    17.1 / 17.9   2.35   99 / 396 / 1,469
sg13g2_decap_8 0.84 / 1.0 2.0 / 1.0  12.70  39.1    33.8 / 35.5   2.66   197 / 791 / 2,937
============== ========== ========== ====== ======= ============= ====== ==================

Cells needed
------------

The cells must give 3.35 - 0.22 = 3.13 nF, or 92,819 ``sg13g2_decap_8`` in
1.18 mm2. The margin is the uncounted half of the idle capacitance, since
the charge already carries the factor 1.25 and every SRAM access of the
worst edge. The rows of release 3.0 already hold the decap cells of the
next section. The 14,319 free sites left in its final layout lie in 8,161
gaps, nearly all under four sites, and hold only three more
``sg13g2_decap_4``, so the die has no room for the rest.

Placed in release 3.0
---------------------

Release 3.0 fills every free gap of four sites or more with decap cells
(*Spare and decap cells*, section "Decap cells"). The figures below come
from its final DEF, the layout that run signoff_r3_1 signed off
(``make decap-report``), and from the per-cell values and the charge above,
and are estimates.

============================================ ==========================================
Figure                                       Release 3.0
============================================ ==========================================
``sg13g2_decap_8`` and ``sg13g2_decap_4``    25,026 and 3,933 cells
Capacitance placed (model, slow)             0.913 nF, 29% of the 3.13 nF needed
With the counted idle capacitance            1.132 nF
Droop, pads at the mean current only         160 mV against the 54 mV bar
Largest supply loop that keeps 54 mV         0.81 nH
Decap leakage, slow / typical / fast         5.3 / 21.4 / 79.3 uW
Rows left to fill cells (gaps under four     2.8% of the West strip's rows, 2.9% of
sites)                                       the elbow's, 3.4% of the South strip's
============================================ ==========================================

Every row has decap cells wherever it had room. The SRAMs' pin edges have
861 decap cells within 30 um (0.027 nF), the 895 clock-tree buffers have
5,582 within 10 um (0.173 nF), of which 141 buffers have none that near,
and the 69 cells of the output stage have 175 within 10 um, 27 of them
none. Those cells sit in rows that the logic fills. Sign-off counts the
decap cells' leakage in the chip's power (5.33 uW at the slow corner in run
signoff_r3_1).

The bar is not met by the die alone, so the 54 mV rests on the package.
Against the 64 mA step above the mean current, the first droop stays within
54 mV if the supply loop through the twelve core pads, bond wires and
package has at most 0.81 nH. Choose a package accordingly, or add
decoupling on the package.
