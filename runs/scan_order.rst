Scan chains with their falling-edge registers first
===================================================

Run scan_order took the synthesized netlist of run signoff_3 from the
floorplan to the sealed GDS with a new chain order from the stitch, in a
flow folder of its own (``make FLOW_DIR=build/flow-scan gds``, 4 threads in
every stage, the detailed router included through
``FLOW_ROUTE_THREADS=4``). The flow ran in a copy of the committed sources
(a1c5e26) with the changed scan files laid over it, because an unrelated
edit of the pad ring script in the working tree had broken the final
report of one attempt (RCX-0577 on all 68 port nets). A second run of the
same copy into another folder gave the same global placement, clock tree
database, final netlist and chain list, byte for byte. The layout was
judged by sign-off's slack check alone (``signoff run --only slack``) on a
scratch copy of the sign-off configuration whose files point at this
folder.

Cause
-----

The stitch put each chain's falling-edge registers (the ports' first
halves, the DDR output's falling half and the ``OUT_CLK`` divider's
falling-edge register) after its rising-edge ones. With ``CLK`` rising first
in each cycle, the first falling-edge register takes the new bit of the last
rising-edge register half a cycle later, so the two always hold the same
bit. The bit that the rising-edge register captured is overwritten before
it reaches the scan output, and one register of every such chain can be
neither set nor read on its own. Seven of the 16 chains of run signoff_3
had such a link. The shift test took each chain's latency from its edges
(``n + m - 1`` cycles for ``n`` rising-edge and ``m`` falling-edge
registers) and compared ``OUT_DATA`` against that, so it passed them.

The new shift test, run on the final netlist and chain list of signoff_3,
fails exactly those seven chains::

   error: chain 11 has a falling-edge flop behind a rising-edge one, at position 168; the pair holds one bit
   chain 11 position 168: holds 1, expected 0 after the alternating load (u_core.u_datapath.u_port_c.first_half[1]$_DFF_NN0_)
   chain 11:  181 registers, 488 output mismatches, 34 register mismatches
   chains: 9 passed, 7 failed

Fix
---

The stitch now puts every chain's falling-edge registers at its head, next
to the scan input, and the rising-edge registers after them. A falling-edge
register ahead of a rising-edge one is a half-cycle path, and a chain of
``n`` registers shifts in ``n`` cycles. The falling-edge registers go out
nearest pair first to the chain whose scan input or last falling-edge
register lies nearest. The rising-edge registers keep the serpentine, cut
so that each chain reaches its length, with each piece turned to end at its
chain's scan output. The stitch stops if a chain has a rising-edge register
ahead of a falling-edge one (FLW-929).

Two trial layouts found two more rules:

- In the first, the divider's falling-edge register came right before a
  DDR output register. It launches on the very edge of ``OUT_CLK`` that it
  makes, and the kit's scan flop checks its scan input in the functional
  mode too. The hold repairs of the flow could not mend it, and the one
  after routing, in the functional mode at the fast corner, ended with::

     eco hold: before repair on extracted wires, setup WNS 2.303 TNS 0.000, hold WNS -0.538 TNS -0.538 (ns)
     eco hold: after repair, new nets estimated, setup WNS 2.303 TNS 0.000, hold WNS -0.538 TNS -0.538 (ns)

  No register now follows the register that drives its clock on the same
  edge (FLW-930 if one does).
- In the second, a DDR output register ended a chain's head. Its link to
  the first rising-edge register is half a cycle of the 8.3 ns ``CLK`` in the
  functional mode, and ``OUT_CLK`` reaches the register about 3.2 ns after
  ``CLK`` at the slow corner. Sign-off gave that link +0.065 ns, the worst
  functional setup of the layout. Registers on a divided clock now lead
  each head, so chain 15 ends its head on a port B register, whose link to
  the core clock is a crossing bounded at 8 ns.

The shift test no longer takes the shift length from the edges. It loads
alternating bits, their complement and a random flush, each at least as
long as the longest chain, and after each it reads every chain register by
name. It also compares ``OUT_DATA`` in every cycle with the bit applied as
many cycles earlier as the chain has registers. A new case, ``late``, has
chain 3 built with two falling-edge registers behind three rising-edge ones,
and the test fails it on register 3. The floorplan check fails a chain list
with a rising-edge register ahead of a falling-edge one.

Chains
------

Registers, falling-edge and rising-edge counts, and shift cycles are from
the chain lists. Wire and links are Manhattan distances between cell
centres in each run's final DEF, from the scan input pad to the first
register and from the last register to the scan-out mux. Chain ``i`` runs
from ``A_DATA[i]`` (0 to 12) or ``B_DATA[i-13]`` (13 to 15) to
``OUT_DATA[i]`` in both runs. A longest link without a label lies between
two registers.

===== ==== ==== ==== ====== ================= ==== ==== ==== ====== =================
      signoff_3                               scan_order
----- --------------------------------------- ---------------------------------------
Chain Regs Fall Rise Cycles Longest link (um) Regs Fall Rise Cycles Longest link (um)
===== ==== ==== ==== ====== ================= ==== ==== ==== ====== =================
0     182  0    182  182    1,227 scan-in     182  0    182  182    1,169 scan-in
1     181  0    181  181    486 scan-in       182  0    182  182    418
2     182  0    182  182    412 scan-in       182  0    182  182    503 scan-out
3     182  0    182  182    427               182  0    182  182    433
4     181  0    181  181    603 scan-in       182  0    182  182    419 scan-in
5     182  0    182  182    667 scan-in       182  1    181  182    660 scan-in
6     181  2    179  180    1,058 scan-out    181  0    181  181    712 scan-in
7     181  7    174  180    853 scan-in       181  0    181  181    852 scan-in
8     181  0    181  181    1,140 scan-out    181  0    181  181    1,293 scan-out
9     181  0    181  181    1,293 scan-out    181  0    181  181    1,128 scan-out
10    181  8    173  180    1,960 scan-out    181  26   155  181    1,554 scan-out
11    181  13   168  180    1,651 scan-out    181  0    181  181    1,284 scan-out
12    181  5    176  180    1,939 scan-out    181  0    181  181    1,516 scan-out
13    182  0    182  182    1,206 scan-in     181  0    181  181    1,163 scan-in
14    182  13   169  181    972 scan-in       181  0    181  181    971 scan-in
15    181  8    173  180    1,221 scan-in     181  29   152  181    1,693 scan-in
===== ==== ==== ==== ====== ================= ==== ==== ==== ====== =================

The chains held 99.0 mm of scan wire in signoff_3 and 96.1 mm now. In
signoff_3 the shift cycles fell one short of the registers on seven chains.
Now they equal the registers on all 16.

Every scan-out mux stands at the output logic by the east pads, at about
(1,830, 1,000) um. The falling-edge registers that ended chains 10, 11 and
12 lay by ports A and C, 1.65 to 1.96 mm from it, and launched half a cycle
before the strobe. Those chains now end on rising-edge registers with the
full cycle. Chains 8 to 12 still end in the north-west arm of the core,
1.13 to 1.55 mm from their mux, because their pieces of the serpentine lie
there. The longest link is now chain 15's scan input: ``B_DATA[2]`` reaches
the DDR output registers over 1.69 mm of the pad's net.

Timing
------

Sign-off's figures, from the full run of signoff_3 and the slack check of
this run. The scan-out row gives the worst ``OUT_DATA`` end alone, timed in
OpenROAD on sign-off's slow-corner parasitics of each run, which gives
signoff_3's figure to the picosecond.

====================================== ==================== ========================
Item                                   signoff_3            scan_order
====================================== ==================== ========================
Scan-out setup, scan and capture, slow +1.161 ns            +21.193 ns
                                       (``OUT_DATA[11]``)   (``OUT_DATA[10]``)
Output setup, scan and capture, slow   +1.161 ns            +3.415 ns
                                                            (``CLK`` to ``OUT_CLK``)
Setup, scan and capture, slow          +6.552 ns            +6.536 ns
Hold, scan and capture, fast           +0.123 ns            +0.114 ns
Setup, func and bist, slow             +0.317 ns            -0.076 ns, 1 end
Hold, func and bist, fast              +0.123 ns            +0.114 ns
====================================== ==================== ========================

The scan pass of the repair after routing resized 13 cells on the
scan-out paths in signoff_3, and none now::

   eco scan: before repair on extracted wires, setup WNS 3.415 TNS 0.000, hold WNS 0.296 TNS 0.000 (ns)
   eco scan: 0 cells added or resized

In the functional mode at the slow corner, the new links have +1.225 ns
(``B_DATA[2]`` to the first DDR output register), +1.289 ns (``A_DATA[5]``
to the divider register) and +2.528 ns (the divider register to the first
rising-edge register of chain 5), from the same OpenROAD timing.

The functional setup miss is on a path from the crossbar into a group tree,
with no scan link on it::

   fail setup/func/slow_1p08V_125C: -0.076246 ns (at least 0), u_core.u_datapath.u_crossbar.group[0]$_DFFE_PN0P_/Q to u_core.u_datapath.u_tree[7].u_group_tree.low_sum[7]$_DFF_PN0_/D; 1 of 6199 endpoints miss, by 0.07625 ns in all

Paths from the crossbar into the group trees were also the worst in
signoff_3 (+0.317 ns) and in the first trial (+0.280 ns). The global
placement before the stitch is the same as in signoff_3 (1,559,971 um of
half-perimeter wire), and the nets that feed a scan input came to 346.5 mm
of half-perimeter after the stitch, against 348.5 mm in signoff_3. The
clock tree, its repair and the routing then went differently: the global
router left 168 gcell edges over the adjusted capacity (21 in signoff_3, 32
and 23 in the trials), and the detailed route holds 1,967 mm of wire against
1,829 mm in signoff_3 and 1,829 and 1,818 mm in the trials. The flow
repairs functional setup only on the wires estimated before detailed
routing. This was not traced further.

Checks
------

The make targets ran in the same copy of the sources as the flow.

=============================================== ====================================
Check                                           Result
=============================================== ====================================
``make check-scan`` on this run                 PASS, 16 chains, 802 cycles
``run_shift.py`` on signoff_3's final netlist   FAIL, chains 6, 7, 10, 11, 12, 14
                                                and 15
``make check-scan-cases``                       PASS, 5 cases, ``late`` failing on
                                                register 3 of chain 3
Shift test of signoff_3 on its own good case,   PASS, with five chains that lose a
whose chains put falling-edge registers last    register each
``make check-floorplan`` on this run            PASS
Floorplan check on signoff_3's placed DEF and   FAIL on ``chains``, naming chains
chain list                                      6, 7, 10, 11 and 12 (the first five)
``signoff run --only slack``                    FAIL, 82 of 84 items (setup, func
                                                and bist, slow)
=============================================== ====================================

Open and unchecked
------------------

- Functional setup at the slow corner misses by 0.076 ns, in the
  functional and BIST modes, on the path above.
- Only sign-off's slack check was run on this layout. Clocks, electrical,
  DRC, LVS, antennas, gate simulation and equivalence of the final netlist
  were not.
- ``make flow-route-timing`` was not run on this layout.
- The floorplan check's new chain rule was seen to fail on signoff_3's
  chain list, which is not kept as a case, because the floorplan cases edit
  the DEF only.
