Group threshold ECO
===================

Release 1.1 adds one function to the released chip: a programmable
threshold below which a group is not reported. The RTL of release 1.0 is
frozen and its layout closed, so the change is made as a functional ECO on
the release 1.0 routed database. This document is the plan of that change.
The register and the result rule are specified in the interface document,
sections Groups and result and Register ring.

Function
--------

``GROUP_THRESHOLD`` at 0x61A holds a 23-bit threshold, reset to 0 by
``RST_N``. A present group qualifies when its sum, before ``OUT_SHIFT``, is
at least the threshold. The two results are the two largest qualifying
groups, with the tie rule of release 1.0, and a missing result is sent as
for no group (energy code 0, location 127). Tag and error bit do not
change. With the threshold at 0 every present group qualifies and every
word equals release 1.0's.

Where the compare sits
----------------------

The compare is placed in the output stage, on the two results that the
top-two select has already ranked, and not on the ten tree sums. This
works because the ranking is by sum among present groups: a qualifying
group has a sum of at least the threshold and every present group that
does not qualify has less, so no qualifying group ever ranks below one
that does not. The two largest qualifying groups are therefore the first
two ranked groups that qualify, and gating each ranked result alone gives
them. Equal sums either both qualify or both fail, so the tie rule is
kept.

Each result is gated as follows, in front of the word register that is
loaded at phase 2:

=============================== ===============================================
Signal                          Logic
=============================== ===============================================
``first_qualified``             ``first_present && first_sum >= threshold``
energy1                         ``first_qualified ? code : 0``
location1                       ``first_qualified ? location : 127``
=============================== ===============================================

and likewise for the second result. The kit's flops have no enable, so the
word register's next-state net already holds the word between loads. The
gate on that net therefore also takes the load term: it forces the 14 bits
of a result to the stored form of no group (0, since the register stores the
word XOR the idle word) only when the phase is 2 and the result does not
qualify. No pipeline stage is added, so the
latency bound of release 1.0 (21.53 cycles, run signoff_6) and the rate of
one result every 3 cycles do not change.

Timing at the elbow
-------------------

The selected sums leave the top-two registers at the east end of the South
strip (x 1,679 to 1,760 um, y 896 to 998 um) and reach the word register
(x 1,703 to 1,837 um, y 953 to 1,051 um). On the release 1.0 database
(signoff_7 layout, sign-off SPEF, slow corner, functional mode) the paths
from the sums through the float encoders to the word register have 4.35 ns
of setup slack, and the worst endpoint of the word register 1.82 ns. A
23-bit magnitude compare takes about 1 ns at the slow corner and runs
beside the encoder, so these paths keep more than 2 ns.

The threshold register is placed beside the reply register of the ring
bridge (x 596 to 678 um, y 949 to 1,051 um), because the write data and the
read path are there. Its 23 outputs then run about 1.1 mm east along the
South strip to the two compares, which are placed from the old cells that
they read, and so beside the top-two registers. Even unbuffered, as the
repair left it, that wire costs about 3 ns of the 8.3 ns cycle, and the
compare paths keep 1.45 ns at the slow corner (run signoff_eco_1). No
timing exception is needed.

Registers and gates
-------------------

=========================== ========= ==============================================
Logic                       Cells     Place
=========================== ========= ==============================================
threshold register          23        beside the reply register
write decode and hold mux   about 30  beside the reply register
read path                   about 25  at the reply register's inputs
two compares                about 130 beside the top-two registers
result gating               about 30  at the word register's inputs
clock leaves                3         beside the reply register
wire and fanout buffers     about 40  on the touched nets, the reset and scan enable
=========================== ========= ==============================================

The logic between the registers, synthesised alone, has 217 cells, so with
the register, the leaves and the buffers the ECO adds about 280 cells.

The read path is one AND-OR gate in front of each of the reply register's
23 lower bits. ``GROUP_THRESHOLD`` is an unused address in release 1.0 and
reads 0 there, so OR-ing the threshold into the old next value at that
address leaves every other read as it was.

The register's write data, write strobe and read select are built from
existing registers (the reply register, the command address and write flag,
the bridge state and the run state), so the change adds no input to any
existing gate.

Scan
----

The 23 threshold flip-flops are scan flops with the core reset (``RST_N``
through its synchroniser), as the reply and configuration registers have,
so ``RING_RST_N`` leaves the threshold as it is. The chains of release 1.0
hold 2,902 registers, six of 182 and ten of 181, and their lengths differ by
one at most, which the shift test checks. The new flops are shared out so
that this still holds: each goes to the shortest chain, which gives each
181-register chain two and seven of the 182-register chains one, and 2,925
registers in 13 chains of 183 and 3 of 182. A tester load grows by one
cycle. On each chain the flops are inserted ahead of the rising-edge
register nearest the reply register, so the new scan links stay short. The
chain table in the scan document and the shift test's chain file are
written again from the ECO database.

The clock leaves that drive the reply register carry 7 or 8 sinks, and the
kit's cells allow 8. The new flops therefore get new leaf buffers of their
own, driven from the parent net of the reply register's leaves, so that
their clock arrives at the same depth as the reply register's. That touches
the clock tree at one parent net.

From netlist to database
------------------------

No tool computes a functional patch, so the ECO logic is written by hand as
a small module (``eco/threshold_cone.sv``) whose inputs are the existing
register outputs and the old next-state nets, and whose outputs are the new
next-state nets. Synthesis maps it to the kit's cells for speed, with the
threshold arriving 2.5 ns into the cycle. A script (``eco/threshold_edit.tcl``)
then edits the release 1.0 final database:

1. It removes the fill cells and creates the ECO cells under the register
   names of the patched RTL (``u_core.u_reg_bank.group_threshold[i]``) and
   new gate names.
2. It reconnects the 23 reply-register and 28 word-register inputs to the
   ECO outputs, and stitches the new flops into the chains.
3. It places the flops and clock leaves beside the reply register, each
   other new cell at the centre of the old cells that it meets, and
   legalises with every other cell locked. Slew, capacitance and fanout are
   repaired on the touched nets only, by buffers, with every old cell held
   at its size, because a resized old cell would move in legalisation.
4. It routes again only the nets whose pins changed, with the router's
   incremental mode, and repairs antennas on them.

The three routed-layout repair passes of release 1.0 then run unchanged
(scan setup, functional setup, hold), followed by fill cells, the final
report, the GDS, the seal ring and metal fill.

The result is proven equal to a full synthesis of the patched RTL by the
equivalence check, and the scan shift test, the four-state reset test and
the memory BIST bench run on its netlist.

Estimate
--------

The first synthesis of the patched RTL has 25,041 cells against 24,750 for
release 1.0's RTL in the same synthesis (+291: +340 logic cells, of which 23
are the new registers, and 49 buffers fewer). The estimate for the
database edit, stated before it was run:

=================================== ========== ==========================================
Figure                              Estimate   Count
=================================== ========== ==========================================
cells added                         about 280  217 logic, 23 flops, 3 clock leaves, about
                                               40 buffers
cells removed                       0          fill cells aside, which are placed again
cells resized                       about 20   drivers of nets that gain loads, by repair
cells moved                         0          every old cell is locked
nets routed again                   about 420  about 260 new nets; 51 old next-state nets;
                                               69 sum and write-data nets; 22 decode
                                               inputs; about 16 scan links; reset, scan
                                               enable and clock parent nets
=================================== ========== ==========================================

The three repair passes after the edit may add and resize cells of their
own, as they did on release 1.0.

The trial edits (run records, group threshold ECO) showed what this
estimate left out. The router moves the wires of untouched neighbour nets
to reach the new cells' pins: 224 nets in trial eco_4, 140 to 143 once the
untouched nets were held during the route and antenna repair was left to
the router. The estimate for the edit as scripted is therefore about 420
nets with changed pins and 150 moved neighbours, 570 in all. The speed
build of the logic (283 cells against 217 for area, which missed timing by
3.6 ns in trial eco_1) and the buffers bring the cells added to about 350.
The ECO's goals in its sign-off configuration bound cells added at 400,
cells resized at 60, cells moved at 0 and nets routed again at 700.

Result
------

The ECO's sign-off (run signoff_eco_1, on a clean build) measured against
the estimate:

=================== =========== ===============================================
Figure              Measured    Estimate
=================== =========== ===============================================
cells added         354         about 280, 350 with the logic built for speed
cells removed       0           0
cells resized       0           about 20
cells moved         0           0
nets routed again   673         420 before the first edit, 570 with the
                                router's moves
=================== =========== ===============================================

The 673 nets are 354 new nets, 176 old nets whose pins changed and 143 old
nets that the router moved. The worst functional setup slack at the slow
corner fell from +0.514 to +0.205 ns, on the reply register behind the read
path, and the compare paths keep 1.45 ns. The run records are in
``runs/threshold_eco.rst`` and ``runs/release_1_1.rst``.
