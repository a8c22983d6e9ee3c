Static drop of release 1.2 against release 1.1
==============================================

Sign-off's static drop on VDD rose from 2.546 to 2.894 mV at the peak
(3.183 to 3.618 mV at 1.25 x peak) from release 1.1 to release 1.2, at
equal power (33.1 mW in the IR run of each). Its voltage table for VDD also
fell from 141,224 to 72,045 pins. Run drop_rise looked for the cause. The
rise is caused by the solver's model of the decap cells' pins. It is not in
the drawn grid, and no cell draws more current.

The inputs were a clean build of both releases (final DEFs sha256
``4be51d3bac68dc35`` and ``774b789a7fc51647``). Its sign-off outputs give
the same drop as signoff_eco_2 and signoff_spare_1. Sign-off's ``ir``
folder holds the OpenROAD script of each net (``VDD.tcl``), its command
(``VDD.log.cmd``, one thread) and its log. The script reads
``layout/final.odb``, sets the layer resistances and each instance's power
from the power run, turns the pad pins into wires, feeds the net at six
TopMetal2 source boxes, and calls ``analyze_power_grid -net VDD
-voltage_file VDD.voltage.csv -enable_em``. The voltage table has one row
for each instance supply pin on the net, with an extra row for each SRAM.
The ``grid`` folder holds only ``check_power_grid``, which found every
supply net connected in both releases.

Pins and power
--------------

The analysis maps the pins the same way in both runs. Every fill, decap and
logic cell is listed with its one VDD pin, and the fill cells have their
pin in both releases. The count fell because the decap edit replaced 99,260
two-site and one-site fill cells with 28,911 decap cells, while 1,170 spare
and tie cells were added (components 141,300 and 72,121 in the final DEFs).
Sign-off's power list for the IR run has 31,167 instances and no fill or
decap cell, so the decap cells carry no current. Their leakage (about 5 uW
at the slow corner) is left out, which is below 0.02% of the core's power.
The supply wires are the same in both layouts. The project's supply dump
found 596 wires and 18,613 vias of VDD and VSS in each.

The worst node is shared by several pins, and the table lists each of them.
In release 1.2 the 2.894 mV is at 27 pins (9 logic, 14 decap and 4 fill
cells), and in release 1.1 the 2.546 mV is at 27 pins (18 logic and 9 fill
cells). A fill cell named as the worst pin is one of these, so the worst
drop falls on logic cells as well.

Variants
--------

OpenROAD ran sign-off's VDD analysis again on copies of the two
``final.odb`` files in the build folder, with one thread. The resistances,
voltages, instance powers and sources were taken from sign-off's
``VDD.tcl``. The copies had the instances of the masters listed below
destroyed. These runs used a script in the build folder, which repeats
sign-off's IR set-up and so is not part of the project. Run without a
change, both copies reproduced sign-off's voltage and current tables byte
for byte. ``write_pg_spice -net VDD`` on the same set-up wrote the solver's
network of each layout. The drop at the same logic cells is the change at
the 30,145 logic, pad and SRAM pins that are in both releases at the same
place. It is the change against release 1.1 as signed off.

=============================== ======= ========= ======== ========= ================================
Layout                          VDD     Resistors Worst    At 1.25 x Same logic cells against 1.1
                                pins              drop
=============================== ======= ========= ======== ========= ================================
Release 1.1, signed off         141,224 160,331   2.546 mV 3.183 mV
Release 1.1 without fill        30,145  153,555   2.546 mV 3.183 mV  -0.005 to +0.008 mV
Release 1.2, signed off         72,045  310,675   2.894 mV 3.618 mV  -0.253 to +0.610 mV, mean
                                                                     +0.002 mV, 6,413 beyond 0.05 mV
Release 1.2 without decap       43,134  158,362   2.546 mV 3.183 mV  -0.044 to +0.050 mV
Release 1.2 without decap and   31,315  158,218   2.546 mV 3.183 mV  -0.044 to +0.050 mV
fill
=============================== ======= ========= ======== ========= ================================

With the decap cells taken out, release 1.2 gives release 1.1's worst drop
to the microvolt, and every logic cell is within 0.05 mV of its drop in
release 1.1. The fill cells change nothing in either release. The 1,170
spare and tie cells (0.70 uW in the power list) do not show. The decap pins
nearly double the solver's resistors, about 5.3 for each decap cell. The
largest rise at a logic cell is +0.610 mV at ``_37452_`` (797.28, 952.98
um), from 2.196 to 2.806 mV, and it falls back to 2.196 mV without the
decap cells.

Cause
-----

The solver does not model a rail under a decap cell as one 0.44 um wire. In
its network the rail passes through links between nodes inside the cell
pins, off the rail's centre line, and some of these links are very narrow.
A Metal1 link of 38.3 ohm over 1.42 um is a strip 5 nm wide at 0.135
ohm/sq. The drawn rail under the worst node is one 0.44 um FOLLOWPIN wire
from x 1062.72 to 1944.96 um, the same in both DEFs, so it has no neck. The
table counts a neck as the series resistance of the solver's Metal1 links
along a rail beyond that of a plain rail (0.307 ohm/um). A neck of 20 ohm
equals 65 um of rail.

============================================== =========== ===========
Rail necks in the solver's VDD network         Release 1.1 Release 1.2
============================================== =========== ===========
Over 5 ohm                                     231         927
Over 20 ohm                                    9           331
Over 20 ohm under a decap cell                 0           322
Over 20 ohm, release 1.2 without decap cells               9
============================================== =========== ===========

Release 1.2's worst node is on the rail at y = 1013.04 um, whose rail
stacks are at x 1494.72 and 1574.72 um. The solver put a neck of 38.26 ohm
at x 1509.785 um and one of 38.28 ohm at x 1563.065 um, each under an
``sg13g2_decap_8`` beside an ``sg13g2_sdfrbpq_1`` of the other row. The 53
um between them holds no stack, so all the current of the cells there
passes through the two necks. The solver's current table gives 6.75 uA
through the west neck, which makes 0.26 mV, and 5.90 uA through the east
neck, which makes 0.23 mV. These match the steps in the voltage table, from
2.632 to 2.894 mV at x 1511.29 um and from 2.894 to 2.666 mV at x 1564.57
um. In release 1.1 the same pins lie between 2.477 and 2.489 mV with no
step. Where a neck parts a cell from a heavy load, the drop at that cell
can also fall, which gives the changes of down to -0.253 mV.

Verdict
-------

The verdict does not change. Sign-off's 3.618 mV at 1.25 x peak is 16.7% of
the specification's 21.6 mV (release 1.1 3.183 mV, 14.7%). The necks add
resistance that the drawn rails do not have, so the figure is pessimistic.
Without the decap cells the same analysis gives 3.183 mV for release 1.2.
VSS is unchanged in sign-off's tables (2.523 and 2.517 mV at the peak).

Files and commands
------------------

``scripts/drop_compare.py`` produced the pin counts, the worst-node
sharing, the changes at the same logic cells, the neck counts and the rail
profile. It reads the final DEFs, sign-off's voltage tables, the variants'
tables and the ``write_pg_spice`` networks. It stops on any line that it
cannot parse and on a pin whose instance is not in the DEF (both tried on
altered copies of a table and a network). The call, with paths in the
build and the variants' outputs in ``drop``, was::

   python3 scripts/drop_compare.py --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --before build/eco/flow/6_final.def build/signoff/eco/ir/VDD.voltage.csv \
     --after build/spare/flow/6_final.def build/signoff/spare/ir/VDD.voltage.csv \
     --variant "1.1 without fill" before drop/eco_nofill.voltage.csv \
     --variant "1.2 without decap" after drop/spare_nodecap.voltage.csv \
     --variant "1.2 without decap and fill" after drop/spare_bare.voltage.csv \
     --spice "network 1.1" before drop/eco_spice.sp \
     --spice "network 1.2" after drop/spare_spice.sp \
     --spice "network 1.2 without decap" after drop/spare_nodecap_spice.sp \
     --near 1490 1580 1013.04

Each variant was ``openroad -no_splash -no_init -threads 1 -exit`` on its
script. It took 17 to 43 s.

Not checked
-----------

* The drop of the drawn rails without any neck was not computed. Release
  1.1's network has necks as well, from logic cells' pins. Its worst pins
  sit east of a 3.01 ohm neck at x 868.10 um on the rail at y = 1050.84 um,
  where the table steps from 2.457 to 2.545 mV. Release 1.1's figure may
  therefore be pessimistic as well.
* The way the solver arrives at 5 nm links was not traced. The OpenROAD
  source is not on the machine.
* ``write_pg_spice`` stopped with ``map::at`` after the resistors and
  before the current sinks. Only the resistors were used.
* The VSS network (351,015 resistors against 156,674) was not searched for
  necks.
* The current shares of ``make check-grid`` were not examined again for
  the necks' links. These include the largest Metal1 cell-pin share, which
  rose from 24.3% to 28.5%.
