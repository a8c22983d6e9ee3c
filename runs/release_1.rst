Release 1.0
===========

Release 1.0 is commit fd58a77, the commit that brought the README to run
signoff_6 and added its release note. Two runs were made from a clean
checkout of it with an empty build folder, side by side on the same build:
``make signoff SIGNOFF_FLAGS="-j 7"`` (run signoff_7), which rebuilt the
chip from synthesis to the sealed GDS, ran the sign-off command and the
project's own checks, and ``signoff run signoff/tcc.toml --release -j 6``
on the layout that it had built. ``make handoff`` then wrote the hand-off
views of the same checkout and read them back.

signoff_7
---------

SIGNOFF OPEN: 29 checks passed, the routing check's top-layer item open as
the ``tool:`` row of ``signoff/pending``, and the record check passed with
its 19 figures within 2% of ``runs/signoff.csv``. All 141 figures of its
report equal those of signoff_6 but the bench's simulation time (19.2 s and
23.1 s). The final DEF is the same file as signoff_6's, and the two GDS
files differ only in the 340 time stamps of the library and its cells. So
every figure of the README, which comes from signoff_6, holds for the
release commit. The project's own checks passed as in signoff_6: TopMetal2
spacing, signal layers, the scan shift through all 16 chains, the
four-state reset simulation, the grid (3.126 and 3.115 mV at 1.25 times the
peak, at most 24.0% of the 70% limit), the pinout and the timing table's
failing cases.

The release bars
----------------

``signoff run --release`` allows no open item, so it ended in SIGNOFF FAIL
on the top-layer item alone::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  crossings    13 of 13 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  electrical   37 of 37 items passed, 291 s
   PASS  corners      18 of 18 items passed, 292 s
   PASS  slack        84 of 84 items passed, 292 s
   FAIL  routing      4 of 5 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  antenna      1 of 1 items passed, 377 s
   PASS  placement    3 of 3 items passed, 489 s
   PASS  bench        18 of 18 items passed, 489 s
   PASS  rtl          6 of 6 items passed, 671 s
   PASS  grid         11 of 11 items passed, 698 s
   PASS  constrained  33 of 33 items passed, 731 s
   PASS  clocks       44 of 44 items passed, 731 s
   PASS  exceptions   3 of 3 items passed, 732 s
   PASS  sdc          42 of 42 items passed, 732 s
   PASS  macros       11 of 11 items passed, 816 s
   PASS  power        7 of 7 items passed, 825 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  drc          3 of 3 items passed, 915 s
   PASS  gatesim      22 of 22 items passed, 956 s
   PASS  lvs          22 of 22 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 1100 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tcc (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Its other checks passed with the release's own rules. The mutant check
counted the design's own bench alone, so the March test's last read
element (mutant 94) survived beside lane A's capture condition (mutant 90),
and 18 of the 20 control mutants and 30 of 30 over every module were
caught. Coverage passed; signoff_7 noted 98.8% of lines and 98.3% of
branches by the design's own bench alone. The DRC check left out the kit's
extra rules, as it does at a release of over 10,000 cells, found no
marker, and noted 1,008 Pad.fR markers that it does not count, where a bond
pad meets its I/O cell (``runs/kit_drc.rst``). The chip is therefore not signed off: the only miss
is the ``tool:`` row, whose reason and stand-in check the README gives.

Hand-off views
--------------

``make handoff`` on the release checkout wrote the sealed GDS, the LEF, the
netlist, the SPEF and Liberty models at the slow and fast corners and the
four resolved SDC files into ``build/handoff``, and ``make handoff-check``
read them back (``HANDOFF CHECK PASS``): the LEF and netlist in a fresh
OpenROAD session (88 bond pads, 68 ports each on one bond pad, 72 LEF pins
as the netlist has them), each Liberty model in a timing session (72 pins,
218 arcs, none missing or unexpected, no read warning), and each mode's SDC
with the netlist and each corner's SPEF, where each mode's resolved SDC
timed the same as its source constraints. The planted bad models failed
the check as they should (``make handoff-check-cases``, 4 of 4).

Not checked
-----------

The kit's own DRC script was not run on the release GDS; its pad and
pin-grid rules are recorded in ``runs/kit_drc.rst`` on an earlier build.
