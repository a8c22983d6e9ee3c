Full sign-off of the channel layout
===================================

Runs signoff_5 and signoff_6 are ``make signoff SIGNOFF_FLAGS="--record -j 8"``
on clean checkouts of commits e99f989 and 07e47a4, each with an empty build
folder: synthesis, the flow to the sealed and filled GDS, the sign-off
command and the project's own checks. The layout is that of route_5
(``runs/route_4.rst``): the channel beside lane A without rows, the scan
chains with their falling-edge registers first (``runs/scan_order.rst``)
and three repair passes on the routed layout.

signoff_5
---------

signoff_5 ended in SIGNOFF FAIL on one check::

   FAIL  electrical   33 of 37 items passed, 282 s
      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_datapath.u_lane_c.u_sram.u_macro/A_ADDR[3] 0.7265 ns (at most 0.5952)
   SIGNOFF FAIL tcc (not signed off): 27 passed; failed: electrical; open: routing

The same pin failed in the scan, BIST and capture modes at the slow corner.
The buffer that drives it, ``load_slew4182``, had size 8 after the setup
passes on the routed layout and size 1 in the final layout: the hold pass,
which reads the fast corner alone, sized it down while it added hold cells,
and warned that the pin's slew at that corner, 0.241 ns, came near its
aim (excerpt in ``tools/README.rst``). The repair's option that forbids
smaller sizes did not stop it. The project's own timing of route_5
(``make flow-route-timing``) had printed the same violation, which was
missed when its log was read. The hold pass now marks every driver of an
SRAM input don't-touch (commit 07e47a4), and route_5 repeated with it had
no pin over its slew limit but the output pads' own, with the same
setup and hold. Every other check of signoff_5 passed, DRC with no marker,
and its own checks were not run, because ``make signoff`` stops where the
command fails.

signoff_6
---------

signoff_6 ended in SIGNOFF OPEN: 28 checks passed, and the routing check's
top-layer item stayed open as the ``tool:`` row of ``signoff/pending``.
Every check's line::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  placement    3 of 3 items passed, 137 s
   PASS  crossings    13 of 13 items passed, 224 s
   PASS  bench        18 of 18 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   37 of 37 items passed, 272 s
   PASS  corners      18 of 18 items passed, 273 s
   PASS  slack        84 of 84 items passed, 273 s
   OPEN  routing      4 of 5 items passed, 357 s
   PASS  constrained  33 of 33 items passed, 528 s
   PASS  clocks       44 of 44 items passed, 528 s
   PASS  sdc          42 of 42 items passed, 528 s
   PASS  exceptions   3 of 3 items passed, 528 s
   PASS  grid         11 of 11 items passed, 538 s
   PASS  power        7 of 7 items passed, 557 s
   PASS  coverage     3 of 3 items passed, 569 s
   PASS  macros       11 of 11 items passed, 577 s
   PASS  rtl          6 of 6 items passed, 617 s
   PASS  lvs          22 of 22 items passed, 694 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  gatesim      22 of 22 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 994 s
   PASS  drc          3 of 3 items passed, 2776 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tcc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable because the run wrote
``runs/signoff.csv`` (17 figures), which is committed; later runs are
compared with it. The open item::

   OPEN  routing      4 of 5 items passed, 357 s
      fail top_layer: 68 nets above Metal5: A_CLK on TopMetal2 at 105.000 1331.000 um, ... and 63 more
      [open: tool: the 68 signal nets that it finds above Metal5 are the chip's ports, ...]

Timing, with sign-off's extraction and 5% OCV, TNS 0.000 in every mode and
corner (``doc/timing.rst`` gives the worst endpoints and the port budgets):

======= ============ ============ ============ ============ ============ ============
Mode    Setup, slow  Setup, typ.  Setup, fast  Hold, slow   Hold, typ.   Hold, fast
======= ============ ============ ============ ============ ============ ============
func    +0.514       +1.586       +2.086       +0.229       +0.247       +0.141
bist    +0.514       +1.586       +2.086       +0.229       +0.247       +0.141
scan    +3.328       +5.986       +7.248       +0.391       +0.235       +0.123
capture +3.328       +5.986       +7.248       +0.391       +0.236       +0.123
======= ============ ============ ============ ============ ============ ============

The scan and capture setup figures are those of ``OUT_CLK`` against the
tester's strobe, since the scan outputs, now launched on rising edges, have
more slack (+21.2 ns in run scan_order).

Other figures of signoff_6:

=================================== ===================== =====================
Figure                              signoff_4 (route_3)   signoff_6 (route_5)
=================================== ===================== =====================
Setup, functional, slow             +0.317 ns             +0.514 ns
Hold, every mode, fast              +0.123 ns             +0.123 ns
Scan and capture setup, slow        +1.161 ns (scan-out)  +3.328 ns (OUT_CLK)
Clock-pin slew at typical           54.2 ps               53.4 ps
Power over the saturated window     53.82 mW              53.81 mW
  in the pads, in the SRAMs         21.10, 14.74 mW       21.09, 14.76 mW
Static drop, VDD at the peak        2.522 mV              2.501 mV
Global-route overflow               21 gcell edges        0
DRC markers, sign-off's deck        0                     0
Standard-cell area                  442,345 um2           438,818 um2
Routed wire                         1,828,067 um          1,812,138 um
Latency bound, bench                19.6 (9 phases)       21.53 (72 phases)
Mutants, control mutants            30 of 30, 18 of 20    30 of 30, 19 of 20
Lines and branches covered          98.8%, 98.3%          99.1%, 98.8%
=================================== ===================== =====================

The control mutants count the memory fault bench, an extra bench of the
configuration; the run noted that the design's own bench alone, which is
what binds at a release, catches 18 of 20 (90%).

The project's own checks after the command all passed: TopMetal2 spacing
(``TM2 SPACING PASS``) and its planted case, routed signal layers
(``SIGNAL LAYERS PASS``) and its raised case, the scan shift through all 16
chains of 181 and 182 registers with every register read by name
(``chains: 16 passed, 0 failed``) and its cases, the four-state reset
simulation of the final netlist (``XPROP PASS``) and its three planted
unknowns, the grid check (run ``grid_3.rst``) and its five cases, the
pinout against the final DEF (``PINOUT CHECK PASS``) and the timing
table's failing cases (``TIMING TABLE CASES PASS``).

Not checked
-----------

The kit's own DRC script was not run on this GDS; its pad and pin-grid
rules are in ``runs/kit_drc.rst``. Power and drop rest on the SRAMs'
slow-corner Liberty and are estimates. The release bars
(``signoff run --release``) were not run here.
