Release 3.1, second layout: setup margin and spare coverage
============================================================

Release 3.1's first layout (run signoff_r31_2, commit a976ed5) missed two
targets that release 3.0's layout met: the setup goal of 0.832 ns, with
+0.541 ns on three endpoints of ``u_tree[2]``'s first stage, and the spare
check, with two repair buffers 204 to 226 um from every cluster. The RTL,
the netlist and the floorplan are those of the first layout. Three flow
commits mend both misses, a fourth mends the metal fill that the new
layout broke, and one clean ``make signoff`` signs off the result (run
signoff_r31_4).

Setup: the wire estimate
------------------------

The failing path ran from lane C's ``cell_2[22]`` through the crossbar's
decode into the tree's adder, and ended in two drive-1 ``o21ai`` cells on
long wires. Global route had put both wires on Metal5, and the estimates of
the flow and sign-off's extraction disagreed on them by a factor of two:

================================ ================ =================
Net                              Global route     Sign-off, slow
                                 estimate (fF)    extraction (fF)
================================ ================ =================
``_37034_/Y``, 3 loads           47               96
``_37036_/Y`` to ``partial_sum`` 43               89
================================ ================ =================

Over the whole layout the estimate was right on average (1.06 times),
but 882 of the 3,302 nets over 20 fF came out more than 1.3 times their
estimate, most of them long Metal5 nets. A least-squares fit of sign-off's
slow extraction over the 13,728 nets with more than 30 um of wire gives
each layer's capacitance per um:

======= ============= ============= =============
Layer   Platform      Fit, slow     Fit, fast
        (fF/um)       (fF/um)       (fF/um)
======= ============= ============= =============
Metal2  0.169         0.144         0.113
Metal3  0.183         0.193         0.152
Metal4  0.166         0.146         0.115
Metal5  0.086         0.179         0.141
======= ============= ============= =============

Metal5 lies under the grid's TopMetal1 straps, which the platform's value
does not see. Commit 8ed9a8d sets the fitted values in ``flow/wire_rc.tcl``
for every stage of the flow and for its timing reports. On signoff_r31_2's
own global routes the estimate then read +0.682 ns in place of +0.983 ns,
against +0.529 ns on the flow's extraction of the routed layout.

Setup: the placement
--------------------

Placed by wire length alone, each tree's first-stage registers sat
between their cones and the second stage. Their cones lay about x = 1,000
to 1,130 um, near the crossbar, and tree 2's registers about x = 1,470 um.
The mean distance from a first-stage register to the cell that drives its
data pin was 180 um, and up to 607 um. Commit 9dc7b31 makes global
placement timing-driven.

Runs
----

Each run is a full layout from the same netlist. WNS is the functional
mode's setup at the slow corner on the flow's extraction of the routed
layout, before the routed repair (``eco func: before repair``); for the
sign-off runs sign-off's own figure follows.

============== ============================= ========== ========= ============ ==========
Run            Change                        WNS, flow  Sign-off  Register to  Clusters
                                             (ns)       WNS (ns)  driver, mean
                                                                  (um)
============== ============================= ========== ========= ============ ==========
signoff_r31_2  first layout                  +0.529     +0.541    180          55
route_r31_2    fitted wire values            +0.903     n/r       180          56
route_r31_4    timing-driven placement       +0.856     n/r       97           57
route_r31_3    both                          +0.922     n/r       99           54
route_r31_5    both, and the spare plan over +1.014     n/r       99           60
               every row (``make gds`` of
               109c55c)
signoff_r31_3a ``make signoff`` on a clean   +1.014     +1.027    99           60
               checkout of b5a2b6a: M2Fil.h
signoff_r31_4  ``make signoff`` on a clean   +1.014     +1.027    99           60
               checkout of f4b05c5
============== ============================= ========== ========= ============ ==========

Route_r31_2 to route_r31_4 were side builds of the working tree before
commit 8ed9a8d, with their settings given on make's command line and the
first layout's spare plan. Their routed repair stopped, because the
fitted-values script then shared a variable name with the repair script
(mended before the commit), so their figures are those of the routed
layout alone, timed on the flow's extraction by a script of the session.
With the fit alone the registers stay where they were, and the repairs
before the route see the long nets at their real load. With
timing-driven placement alone the registers move, but the repairs still
see Metal5 at half its load. The worst path of route_r31_3 is a lane SRAM
read, which no placement shortens.

On route_r31_5, global route read +1.016 ns (``make flow-grt-timing``)
against +1.014 ns on the routed layout, where signoff_r31_2's flow read
+0.983 ns and then +0.529 ns. Pins with more than 0.9 ns of slew at the
slow corner, counted on the flow's extraction after the routed setup
repair, went from 573 to 427.

Spare coverage
--------------

The spare plan reached every logic cell of the placement it read, but the
clock tree and the repairs add cells after it. In signoff_r31_2 placement's
repair put ``rebuffer7410`` and ``rebuffer7411`` at about (1,981,
1,049) um, just south of the keep-out, to drive ``OUT_DATA[14]`` and
``[15]``, 204 to 226 um from cluster c19. Commit 109c55c has the plan reach
a sample of every row every 10 um as well, with half the pitch counted
against the limit, so any cell placed later is covered. Planned on
signoff_r31_2's detailed placement it took 72 clusters; on route_r31_5's it
takes 60, with every row place within 148.9 um of each kind and every
logic cell of the final layout within 144.2 um (``make check-spares``).

Metal fill
----------

Signoff_r31_3a, on the layout above with the first layout's fill, failed
sign-off's DRC on one window alone::

   FAIL  drc          3 of 4 items passed, 5295 s
         fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
         coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at
         (800.00, 1200.00) in tcc_chip

The window from (400, 800) to (1,200, 1,600) um held 24.761% of Metal2.
Measured on the sealed GDS, the kit's fill in its rows fell from 11.3% to
7.1% in the west arm east of lane A and from 6.0% to 3.3% below it, where
the new placement routes more Metal2 and leaves the fill less room. Commit
f4b05c5 grows the keep-out's dense tiles from 5 x 2 um to 5 x 4 um, which
takes the keep-out from 60% to 69% of Metal2 and the window to 25.9%. Over
the 400 um grid of windows the lowest is then 25.3% on Metal2 (at (400,
400) um, where the keep-out hardly reaches), 28.0% on Metal3 and 26.7% on
Metal4, and the highest 70.1%, under MnFil.k's 75%. The kit's density deck
passed on that GDS (run kit_density_r31, 501 s)::

   KLayout DRC Check Passed: No DRC violations detected in the layout.

Every other check of signoff_r31_3a passed, the goals among them, and
signoff_r31_4 repeated it on a new clean checkout. An earlier attempt on
109c55c was stopped after 20 minutes, before any check, because the
pending list still held the rows that this layout closes.

Before and after
----------------

Release 3.1's first layout is signoff_r31_2's, and the released one
signoff_r31_4's. Power is at the peak workload, slow corner.

=================================== ================ ================
Figure                              First layout     Released layout
=================================== ================ ================
Setup WNS, func and bist, slow      +0.541 ns        +1.027 ns
Setup WNS, crossbar and trees, slow +0.541 ns        +1.577 ns
Setup WNS, func and bist, typical   +1.808 ns        +1.853 ns
Setup WNS, func and bist, fast      +2.226 ns        +2.240 ns
Setup WNS, scan and capture, slow   +3.339 ns        +3.460 ns
Endpoints under 0.832 ns            3 in func and 3  0
                                    in bist, slow
Hold WNS, every mode, fast          +0.081 ns        +0.104 ns
Power, chip                         48.44 mW         48.50 mW
Power, clock tree                   3.41 mW          3.66 mW
Cell area, final                    533,956 um2      534,016 um2
Wire length                         2,077,348 um     2,003,331 um
Static drop at 1.25 x peak, worst   2.639 mV         2.845 mV
Current, worst share of 70% limit   23.8%            26.6%
Latency at the pins, slow           188.20 ns        186.73 ns
Drift allowance, slow               11.4 ns          12.8 ns
Spare clusters                      55               60
Worst spare distance                226.1 um         144.2 um
DRC markers, sign-off's deck        4 (MnFil.h)      0
=================================== ================ ================

The clock tree draws 0.25 mW more; its cause, and that of the higher drop
and current, was not looked into. Every figure stays inside its target.

What was not run
----------------

The hand-off views were not written for release 3.1, the kit's maximal
and antenna decks were not run on either layout, and the decoupling need
was not restated. Synthesis still estimates wires with the platform's
values, so the netlist is that of the first layout.
