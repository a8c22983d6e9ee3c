Kit DRC of the pad rules and the pin grid
=========================================

Sign-off's DRC deck leaves out four rules that the kit's own DRC script had
reported on an earlier layout: the recommended pad rules Pad.fR, Pad.d1R and
Pad.kR, and metal1_pin_Offgrid. Run kit_drc took only these rules to the
sealed GDS of the last flow build (``build/flow/tcc_chip.gds``, sha256
``721ad919f745aadc``), placed every marker on the cells and shapes under it,
and tested a change of the pad ring on a copy of the routed database.

The rules
---------

The SG13G2 Layout Rules (section 6.9, Pad Dimensions) define a pad as the
Passiv opening over dfpad and recommend the following. Every drawn vertex
must lie on the 5 nm grid (section 3.1, Grid Rules).

==================== ========================================== ============== ==================
Rule                 Check                                      Value          Kit deck, table
==================== ========================================== ============== ==================
Pad.fR_M1 to _TM2    metal that leaves a pad runs this far      7.00 um        main deck, ``pad``
                     from the dfpad edge
Pad.d1R              pad opening to Activ outside the seal ring 11.20 um       maximal deck
Pad.kR               TopVia2 inside a pad opening               not allowed    maximal deck
metal1_pin_Offgrid   Metal1 pin vertices on the 5 nm grid       5 nm           main deck,
                                                                               ``offgrid``
==================== ========================================== ============== ==================

The kit's script runs the maximal deck only as a whole (it took 2 h 8 min
on this die) and never with ``--table``, so the two rules were taken out of
it at run time: a runset of the deck's own header, helper methods, layer
definitions and the two rule blocks, written to ``build/kitdrc``. On the
GDS of the earlier full run it gave the same 196 Pad.d1R markers. For
Pad.kR it gave 144 where the full run gave 576, because the full deck had
split the bond pad cell into four orientation variants, each holding the
same 144 markers.

Commands, with ``KIT=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc``::

   $PYTHON_EXE $KIT/run_drc.py --path=build/flow/tcc_chip.gds --run_dir=build/kitdrc/tables \
     --table=pad --table=offgrid --mp=2 --density_thr=2             # 5 min 20 s
   klayout -b -r build/kitdrc/pad_recommended.drc -rd input=build/flow/tcc_chip.gds \
     -rd report=... -rd log=... -rd threads=2 -rd run_mode=deep -rd no_recommended=false   # 8 s

A KLayout Python script then read both marker databases and looked up, for
each marker, the top-level instances and top-level shapes on the rule's
layers that touch it, naming the instances from the final DEF.

Markers and the shapes under them
---------------------------------

==================== ======= ================================================ ======================
Rule                 Markers Shapes under the markers                         Cause
==================== ======= ================================================ ======================
Pad.fR_M2            538     pad cell metal from 3 to 7 um behind the edge    bond pad placement
                             where its bond pad abuts
Pad.fR_M3 to _TM1    88 each as above, one across each pad's 70 um pin        bond pad placement
Pad.fR_TM2           118     as above                                         bond pad placement
Pad.d1R              88      opening 8.14 um from the pad's guard ring Activ  bond pad placement
Pad.d1R              108     opening corner 10.97 um from the Activ of a 1 um bond pad placement
                             filler beside a supply pad
Pad.kR               144     TopVia2 cuts of ``bondpad_70x70`` under its own  inside the kit's cell
                             opening, in every bond pad
metal1_pin_Offgrid   3,072   Metal1 pins inside the six SRAMs, 512 in each    inside the kit's cell
==================== ======= ================================================ ======================

Example coordinates, in um:

* Pad.fR_M3 to _TM1: (1936, 2273) to (2006, 2277) in ``u_pad_iovdd_n``,
  below its bond pad's edge at y = 2280. The pad cells' pin is a 3 um strip
  with a gap behind it, so every Pad.fR marker starts exactly 3.0 um from a
  bond pad. Pad.fR_M2 (1742.52, 2273) to (1744.53, 2277) in
  ``u_pad_vss_n1``, Pad.fR_TM2 (2003.5, 2273) to (2006, 2277) in
  ``u_pad_iovdd_n``.
* Pad.d1R at 8.14 um: the opening's edge at x = 2282.14 against Activ at
  x = 2274, y from 1206 to 1288, at ``u_pad_out_data_10``. At 10.97 um:
  the corner (1217.135, 137.86) of the opening of ``u_pad_vdd_s1`` against
  a filler's Activ at (1209.78, 146.0).
* Pad.kR: (2290.53, 1832.57) to (2291.43, 1833.47) in
  ``IO_BOND_u_pad_vss_e1``. The report holds the 144 cuts once, in the bond
  pad's cell, so the 88 bond pads carry 12,672.
* metal1_pin_Offgrid: (823.071, 1856.16) in
  ``u_core.u_datapath.u_align_c.u_sram.u_macro``. The SRAMs are placed on
  the grid (at 474.72, 1821.96 and so on), and the vertices lie off it in
  the macros' own GDS (107.639 um, for one), in the bit-line drivers, the
  word-line drivers and one clock buffer of each macro.

No marker lies on a standard cell, on a pin that the flow wrote (its pins
are the TopMetal2 squares on the bond pads), on the pad links, the seal ring
or the fill.

Kit cells alone
---------------

Test layouts of kit cells in ``build/kitdrc/bare`` went through the same
tables and runset:

=============================================== ==========================================
Test layout                                     Markers
=============================================== ==========================================
the six pad cells, three fillers and the corner none
``bondpad_70x70``                               Pad.kR 144
each SRAM                                       metal1_pin_Offgrid 512
the six pad cells, each with a bond pad against Pad.fR 101 (Metal2 65, Metal3 to TopMetal1
it as the ring places them                      6 each, TopMetal2 12), Pad.d1R one for
                                                each pad, Pad.kR 144
signal pad, 1 um filler, supply pad, filler,    Pad.fR 48, Pad.d1R 9, Pad.kR 144
signal pad, bond pads against them
both, with the bond pads 5 um out and bridged   Pad.kR 144
=============================================== ==========================================

So Pad.kR and metal1_pin_Offgrid lie wholly inside the kit's cells, and
Pad.fR and Pad.d1R come from where the project puts the bond pads.

Fix, tried and taken back
-------------------------

``flow/pads.tcl`` placed each bond pad against the outer edge of its pad,
where the pad's 3 um pin is all the metal that leaves the opening and the
opening lies 8.14 um from the pad's guard ring. The script now moves each
bond pad 5 um further out after ``place_bondpad``, with the port's TopMetal2
square on it, and draws a 70 by 5 um bridge on Metal3 to TopMetal2 across
the gap on the pad's net. ``place_bondpad`` joins a bond pad to its net and
draws the port only where the two cells touch, hence the move afterwards.
The metal leaving the opening is then 8 um long and the opening lies
13.14 um from the guard ring. Metal2 gets no bridge, because in a one-pad
routing test the router took bridge, bond pad and pin as one 70 um wire and
reported it over the 30 um maximum width of Metal2. With Metal3 and up it
reported no violation and drew no wire on the pad's net. The openings come
5 um nearer the seal ring, 31.1 um from its EdgeSeal where Pad.dR asks 25.

The change was tested without running the flow again. The script's new
lines ran on the routed database of the last build, whose DEF was merged with the
cells' GDS as the flow merges it and sealed and filled by
``flow/seal_and_fill.py`` in ``build/kitdrc/fixed``. The same steps on the
unchanged database gave a GDS equal to ``build/flow/tcc_chip.gds``. The
kit's tables ``pad``, ``offgrid``, ``metaln``, ``metalnfiller``,
``topmetal1``, ``topmetal1filler``, ``topmetal2``, ``topmetal2filler``,
``metalslits``, ``passiv``, ``sealring``, ``activfiller`` and
``gatpolyfiller`` ran on both GDS (12 minutes each, two threads), the runset
above on both and the kit's density deck on the changed one. The floorplan
stage with the new script ran in a flow folder of its own: the pad ring,
pad links and supply checks came out as before, with the line
``pad ring: 88 bond pads moved 5.0 um out and bridged``.

=============================== ================= =================
Item                            Last build        With the change
=============================== ================= =================
Pad.fR, all layers              1,008             0
Pad.d1R                         196               0
Pad.kR, per bond pad            144               144
metal1_pin_Offgrid              3,072             3,072
Other rules of the 13 tables    0                 0
Kit density deck                not run           no marker
Activ density, worst window     41.5%, 36.6%      41.2%, 36.3%
GatPoly density, worst window   21.5%, 16.5%      21.2%, 16.2%
Pinout check on the final DEF   pass              pass
TopMetal2 spacing check         pass              pass
=============================== ================= =================

The front-end fill loses one row of tiles between the seal ring and the
bond pads, hence the lower densities, which stay above the 35% and 25%
(Activ) and 15% (GatPoly) that the rules ask.

The full flow with the change (run route_6, commit 4a2895b) routed with no
violation, but its final report stopped on the extraction of the routed
layout: each of the 68 port nets had metal that reached no pin, and the
extraction kept no parasitics (excerpt in ``tools/README.rst``). The
bridges are special wires on the 68 port nets, which had no metal
before, and with the cells' timing views loaded the extraction takes the
pad's ``pad`` pin and the bond pad for no pin of the net. Bridges that
overlapped the pad pin and the bond pad by 1 um gave the same 68 faults in
a test session on that database. The change was therefore taken back
(commit after 4a2895b), and Pad.fR and Pad.d1R stay open with the counts
above. A bond pad cell of the project's own, generated at build time with
the link to its pad drawn in the cell and with its TopVia2 cuts outside the
opening as the kit's bond pad generator draws them, would put no metal on
the port nets and would also clear Pad.kR. It was not tried.

What remains
------------

Pad.fR (1,008) and Pad.d1R (196) stay where the bond pads abut their pads,
as described above.

Pad.kR (144 in each of the 88 bond pads) lies in ``bondpad_70x70``, the
flow platform's bond pad, whose TopVia2 array covers the whole pad. A 70 um
square pad from the kit's own bond pad generator
(``libs.tech/klayout/tech/scripts/bondpad.py``) keeps its TopVia2 cuts in a
ring outside the opening and gave no marker in the runset or in the
tables ``pad``, ``offgrid``, ``topvia2``, ``topmetal1``, ``topmetal2``,
``metaln``, ``vian`` and ``passiv``. Using it would need a bond pad of the
project's own, GDS and LEF, in ``flow/config.mk``; that was not tried.
metal1_pin_Offgrid (512 in each SRAM) lies in the SRAM macros' GDS and
cannot be changed by the project. Both stay open, with no waiver.

Not run
-------

The flow beyond the floorplan with the changed script, and sign-off on
its layout, were not run. The rest of the maximal deck, the other tables of the main deck, LVS and the
antenna deck were not run on the changed GDS. The routing test covered a
single pad.
