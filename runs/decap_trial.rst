Decap cells as fill on the routed release 1.1 layout
====================================================

The flow's settings gave the rows fill cells alone, with a comment that the
kit's decap cells break its Metal1 spacing. No run record showed it, so the
trial put them in the way the platform's fill would, on a copy of release
1.1's final database, and ran the kit's DRC on the result.

The trial (``make decap-trial``, ``eco/decap_trial.tcl``) reads release
1.1's ``6_final.odb`` (sha256 ``7e8fdcefa54e7622``, the clean build of
commit bb047d5 that run signoff_eco_1 signed), removes the fill cells and
calls ``filler_placement`` with the platform's list ``sg13g2_fill_1
sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8``, after routing, as the
platform's flow does. The stock flow then merged the GDS (sha256
``1e388b620d159b36``, without seal ring and metal fill).

================ ======== =====================
Cell             Placed   Area (um2)
================ ======== =====================
sg13g2_decap_8   25,574   324,810
sg13g2_decap_4   4,760    34,546
sg13g2_fill_2    5,512    20,002
sg13g2_fill_1    6,216    11,278
================ ======== =====================

The decap cells stand in every gap of four sites or more, beside routed
logic cells on one side or both, in rows of both orientations (N and FS).

Checks
------

========================================== ================= ==============
Check                                      Release 1.1       Trial
========================================== ================= ==============
Kit's ``run_drc.py``, tables ``metal1``    0 markers, 89 s   0 markers, 104 s
and ``via1``, without density and
off-grid rules
Sign-off's drc check on a trial            (signoff_eco_1:   0 spacing,
configuration (862 rules)                  0 markers)        width or area
                                                             markers
========================================== ================= ==============

The sign-off run on the trial (``signoff run build/decap_trial/trial.toml
--only drc``, a copy of the release 1.1 configuration naming the trial's
GDS, 13 min) failed only on the global and 800 um density rules (AFil.g,
AFil.g2, GFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h), because the trial's GDS
has no metal or front-end fill. No Metal1 rule (M1.a, M1.b, M1.c, M1.c1,
M1.d, M1.e, M1.f, M1.g, M1.i) and no Via1 rule marked anything::

   FAIL  drc          3 of 16 items passed, 786 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           ...

Finding
-------

The Metal1 problem is absent on this layout. The decap cells' Metal1 lies
0.13 um inside their left and right edges, and the router's lowest layer
is Metal2, so it draws Metal1 only where it enters a pin. No placement rule
is needed. The comment in the flow's settings now says what the trial
showed, and release 1.2 places decap cells into the free rows by its own
edit (``doc/spare_cells.rst``).

Not checked here: the antenna and density rules on the trial (its GDS has no
fill) and LVS with the decap cells, which release 1.2's own sign-off runs.
