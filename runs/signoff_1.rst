First full sign-off run
=======================

Run signoff_1 is ``signoff run signoff/tcc.toml`` on the layout of
``make gds`` at commit 2ab67b6 (the flow of route_1 with the forwarded-clock
cuts and the spread elbow): the final DEF, the sealed and filled GDS, and
the synthesised netlist. It took 59 minutes, most of it in the kit's DRC
with its extra rules. The verdict was SIGNOFF FAIL: most of the failing
checks failed only because a pending row written before any layout existed
had nothing left to cover. The rows were then replaced by the real misses
below.

Results
-------

========== ======= ==========================================================
Check      Verdict Figures and misses
========== ======= ==========================================================
bench      pass    17 of 17; cycles_per_result 3, latency_cycles 19.6
coverage   pass    3 of 3
mutants    pass    26 of 30 caught, and 17 of 20 in control logic
gatesim    fail    every run on the synthesised netlist, and from seed 2 and
                   all ones on the final one (a bench fault, below)
equiv, rtl pass    compared with SCAN_EN and TEST_MODE at 0
crossings  pass    2,653 crossings, every one with its listed scheme
slack      fail    4 of 84 items; setup +0.409 ns (func, slow), hold -0.018
                   ns (func and bist, fast), scan and capture output setup
                   -0.247 ns (slow)
clocks     fail    clock-pin slew 165.7 ps at typical against 150, 136 of
                   2,930 pins; port skew 0.872 ns within its limit
electrical pass    18 output pad pins held to their tables' range
power      pass    28.76 mW at the slow corner over the workload window, of
                   it 13.01 mW in the pads and 0.76 mW in the SRAMs
ir         pass    1.678 mV, 0.155% of 1.08 V
routing    fail    0 router violations; top_layer counts 68 port pins on
                   TopMetal2
drc        fail    33 markers: Activ and GatPoly density, slits on 6 pad links
lvs        pass    every pin and port on its net; kit macros and pads as
                   black boxes
placement, pass    die 2,420 um, core 1,470 um, 29,934 placed cells
macros,
grid,
antenna
record     error   no recorded figures yet
========== ======= ==========================================================

Some lines of the report::

   OPEN  slack        80 of 84 items passed
     fail hold/func/fast_1p32V_m40C: -0.018176 ns (at least 0), RING_DIN to
       u_core.u_ring_link.idle_count[3]$_DFFE_PN0P_/D; 4 of 6103 endpoints miss
     fail output_setup/scan/slow_1p08V_125C: -0.24693 ns (at least 0),
       u_core.u_datapath.u_port_c.first_half[7]$_DFF_NN0_/Q to OUT_DATA[11]
   OPEN  clocks       40 of 44 items passed
     fail slew/func/typ_1p20V_25C: 165.66 ps (at most 150),
       u_core.u_datapath.u_port_c.u_fifo.storage[6][15]$_DFFE_PP_/CLK; 136 of 2930 pins over
   OPEN  drc          3 of 8 items passed
     fail rule/AFil.g2: 25 of 'Min. Activ coverage ratio for any 800.0 x 800.0 um2
       chip area [%]: 25.00.'
     fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00'
   OPEN  routing      4 of 5 items passed
     fail top_layer: 68 nets above Metal5: A_CLK on TopMetal2 at 105.000 1331.000 um ...

Causes and what followed
------------------------

Gate simulation. From a random or all-ones start the netlists' divider
flops can toggle OUT_CLK at time 0, before the bench's output monitor has
its period, and the monitor's edge processes then waited on a negative
delay for ever. The monitor now waits for the first RST_N assertion. The
same runs then passed on both netlists from all four starts (signoff run
``--only bench,gatesim`` after the fix: 18 of 18 items). The RTL from an
all-ones start showed the same fault, which the sign-off's RTL run, from
zeros, cannot show.

Port inputs' hold. The four RING_DIN endpoints read about 0.13 ns less hold
slack on the extracted layout than the flow saw at global route, so the
flow's 0.15 ns margin was not enough there.

Scan-out setup. The chains end on the falling-edge registers, so a chain's
last bit leaves half a 40 ns tester cycle, less the 10 ns output strobe
that the test modes assume, and the port C chain's path to the east pads
is long.

Clock slew. The port-clock leaf nets, loaded by the FIFO words and the
delay cells that balance the rising-edge capture registers, are too long
for the 150 ps that sign-off asks at the typical corner.

DRC. The seal-and-fill script leaves out the kit filler's Activ and
GatPoly step, which runs for a very long time at this die size, so the
front-end densities fail. The pad links that the grid hook draws are up to
64 um wide, over the 30 um that TopMetal1 and TopMetal2 allow without
slits.

Top layer. The chip's ports are its bond pads, whose pins are TopMetal2 in
the kit's pad cells. No routed signal or clock wire lies above Metal5
(``make check-signal-layers``: 488,837 routed segments, all on Metal1 to
Metal5); the item stays open with a reason that names the command.

Not run in this record: the project's current-density check, and a second
full run after the fixes.
