Kit DRC of the sealed chip
==========================

Sign-off's DRC deck leaves out some rules of the kit's own DRC script, among
them the recommended pad rules Pad.fR, Pad.d1R and Pad.kR and the pin grid
rule metal1_pin_Offgrid. Run kit_drc took release 3.0's sealed and filled
GDS as ``make gds`` builds it (``build/flow/tcc_chip.gds``, sha256
``66381a8e9cbcc89f``) through every table of the kit's main deck, its
density deck and the rules Pad.d1R and Pad.kR of its maximal deck, and
placed every marker on the cells and shapes under it. Only the four rules
above mark anything, with the same counts as on release 1. Every marker lies
inside a kit cell or where a bond pad abuts its pad, and the routed layout
breaks no rule of the main deck.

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

The kit's script runs the maximal deck only as a whole, on one thread, and
never with ``--table``. On this die the whole maximal deck took 2 h 8 min in
the release 1 run, so a full run would have passed 75 minutes, and the main
deck ran with ``--disable_extra_rules``. The rest of the maximal deck was
not run. Pad.d1R and Pad.kR were taken out of it at run time instead. A short
Python script wrote a runset into the run folder from the deck's own header,
helper methods and layer definitions, the two derived layers that the rules
use (``Act_Not_EdgeSeal`` and ``Passiv_dfpad``) and the two rule blocks. No
copy of the deck is kept in the repository. On release 1 this runset gave
the same 196 Pad.d1R markers as the whole maximal deck. For Pad.kR it gave
144 where the whole deck gave 576, because the whole deck had split the bond
pad cell into four orientation variants, each holding the same 144 markers.

You can repeat the run with ``KIT=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc``
and ``RUN`` set to a folder of your own under ``build``::

   cp build/flow/tcc_chip.gds $RUN/tcc_chip.gds
   $PYTHON_EXE $KIT/run_drc.py --path=$RUN/tcc_chip.gds --run_dir=$RUN/main \
     --mp=3 --density_thr=1 --disable_extra_rules                      # 34 min 21 s
   klayout -b -r $RUN/pad_recommended.drc -rd input=$RUN/tcc_chip.gds \
     -rd report=$RUN/pad_recommended.lyrdb -rd log=$RUN/pad_recommended.log \
     -rd threads=1 -rd run_mode=deep -rd no_recommended=false            # 13 s

With ``--mp=3`` the script runs three decks at a time, each on one thread.
It ran the 37 tables of the main deck and the density deck, 598 rules in the
merged report, and exited 1 because it found markers. The longest decks were
``angle`` (817 s), density (510 s), ``offgrid`` (402 s) and ``sealring``
(378 s). A KLayout Python script then read both marker databases and looked
up, for each marker, the top-level instances and top-level shapes that touch
it. It names the instances by the names that the GDS carries from the final
DEF, and the names used below were checked in ``build/flow/6_final.def``.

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
  with a gap behind it, so every one of the 1,008 Pad.fR markers starts
  exactly 3.0 um from a bond pad. Pad.fR_M2 (1742.52, 2273) to
  (1744.53, 2277) in ``u_pad_vss_n1``, Pad.fR_TM2 (2003.5, 2273) to
  (2006, 2277) in ``u_pad_iovdd_n``.
* Pad.d1R at 8.14 um: the opening's edge at x = 2282.14 against Activ at
  x = 2274, y from 1206 to 1288, at ``u_pad_out_data_10``. At 10.97 um:
  the corner (1217.135, 137.86) of the opening of ``u_pad_vdd_s1`` against
  the Activ of ``IO_FILL_IO_SOUTH_4_0`` at (1209.78, 146.0).
* Pad.kR: (2290.53, 1832.57) to (2291.43, 1833.47) in
  ``IO_BOND_u_pad_vss_e1``. The report holds the 144 cuts once, in the bond
  pad's cell, so the 88 bond pads carry 12,672.
* metal1_pin_Offgrid: (823.071, 1856.16) in
  ``u_core.u_datapath.u_align_c.u_sram.u_macro``. The SRAMs are placed on
  the grid (at 474.72, 1821.96 and so on). Each macro's own GDS holds 512
  Metal1 pin vertices off the grid (at x = 1.471 in the cell, for one), as
  many as the rule marks in each of the six.

No marker lies on a standard cell, a decap cell, a routed wire, a pin that
the flow wrote (its pins are the TopMetal2 squares on the bond pads), the
pad links, the seal ring or the fill. Release 3.0 places 28,959 decap cells
(``sg13g2_decap_8`` and ``sg13g2_decap_4``) in the free rows, and the
``metal1`` table, M1.b included, gave no marker.

================================== ============================================
Deck                               Result on release 3.0
================================== ============================================
``pad`` table                      1,008 Pad.fR markers
``offgrid`` table                  3,072 metal1_pin_Offgrid markers
the other 35 tables                no marker
density deck                       no marker, global densities Activ 43.05%,
                                   GatPoly 22.62%, Metal1 to Metal5 43.4% to
                                   50.3%, TopMetal1 53.7%, TopMetal2 49.3%
runset of the maximal deck         196 Pad.d1R, 144 Pad.kR in the bond pad cell
================================== ============================================

Against the release 1 run
-------------------------

The release 1 run took only the tables ``pad`` and ``offgrid`` and the
runset to an earlier build's GDS (sha256 ``721ad919f745aadc``). Release 3.0
has the same pad ring and SRAM placements, and the examples above fall on
the same coordinates as on release 1.

=============================== ======================== ========================
Item                            Release 1                Release 3.0
=============================== ======================== ========================
Main deck tables                ``pad``, ``offgrid``     all 37 and density
Run time                        5 min 20 s, two tables   34 min 21 s
Pad.fR, all layers              1,008                    1,008
Pad.d1R                         196                      196
Pad.kR, per bond pad            144                      144
metal1_pin_Offgrid              3,072                    3,072
Other rules of the main deck    not run                  0
Density deck                    not run                  no marker
=============================== ======================== ========================

Kit cells alone
---------------

On release 1, test layouts of kit cells went through the same tables and
runset. The six pad cells, the fillers and the corner alone gave no marker,
``bondpad_70x70`` alone gave Pad.kR 144, and each SRAM alone gave
metal1_pin_Offgrid 512. The pad cells with bond pads against them as the
ring places them gave Pad.fR and Pad.d1R, and with the bond pads 5 um out
and bridged only Pad.kR 144. So Pad.kR and metal1_pin_Offgrid lie wholly
inside the kit's cells, and Pad.fR and Pad.d1R come from where the project
puts the bond pads. These test layouts were not run again on release 3.0,
whose pad and SRAM cells are the same.

Fix, tried and taken back
-------------------------

On release 1 the pad ring script moved each bond pad 5 um further out after
``place_bondpad`` and drew a 70 by 5 um bridge on Metal3 to TopMetal2 across
the gap. Pad.fR and Pad.d1R then gave no marker, the other kit tables and
the density deck stayed clean, and the openings came 31.1 um from the
EdgeSeal where Pad.dR asks 25. The full flow with the change (run route_6,
commit 4a2895b) routed with no violation, but its final extraction refused
the bridges on the 68 port nets as metal that reached no pin (excerpt in
``tools/README.rst``), so the change was taken back. A bond pad cell of the
project's own, with the link to its pad and its TopVia2 cuts outside the
opening drawn in the cell, would put no metal on the port nets and would
also clear Pad.kR. It was not tried.

What remains
------------

Pad.fR (1,008) and Pad.d1R (196) stay where the bond pads abut their pads,
as described above.

Pad.kR (144 in each of the 88 bond pads) lies in ``bondpad_70x70``, the
flow platform's bond pad, whose TopVia2 array covers the whole pad. A 70 um
square pad from the kit's own bond pad generator
(``libs.tech/klayout/tech/scripts/bondpad.py``) keeps its TopVia2 cuts in a
ring outside the opening and gave no marker on release 1. Using it would
need a bond pad of the project's own, GDS and LEF, in ``flow/config.mk``.
That was not tried. metal1_pin_Offgrid (512 in each SRAM) lies in the SRAM
macros' GDS and cannot be changed by the project. Both stay open, with no
waiver.

Not run
-------

The maximal deck beyond Pad.d1R and Pad.kR (``--disable_extra_rules``), the
kit's antenna deck and LVS were not run on release 3.0's GDS. The test
layouts of kit cells and the bond pad move were not repeated on it.
