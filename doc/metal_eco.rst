Lost-crossing flag by metal alone
=================================

Release 1.3 adds the lost-crossing flag ``STATUS[13]`` and reads the metal
revision 0x7CC002 in ``ID[31:8]``. The interface document specifies both.
Release 1.2 is the tapeout database, so the change is made on its routed
database with its spare cells, by the metal-only procedure of the spare-cell
document: no cell is added, removed, moved or resized, fill cells included,
and only the nets whose pins change are routed again. This document is the
plan of that edit, written before the first edit, and its result.

RTL, model and testbench
------------------------

The RTL, reference model and testbench of release 1.1 change only through
``eco/lost_crossing.patch``, which make applies after
``eco/group_threshold.patch`` to a copy of its own in ``build/metal/src``.
Release 1.0's and 1.1's sources and builds stay as they are. In the RTL the
flag is one register of ``reg_bank``::

   lost_crossing <= |overrun || (lost_crossing && !overrun_clear);

where ``overrun`` are the three ports' overrun events, the same signals
that the ``OVERRUNS`` counters count, and ``overrun_clear`` is a register
write to any of the three ``OVERRUNS`` addresses. The set wins over the
clear, so an overrun in the cycle of a write to another port's counter is
not lost. ``CHIP_ID`` becomes 0x7CC002, which changes read bits 9 (0 to 1)
and 8 (1 to 0) of ``ID``.

Gate mapping
------------

The flag's logic is mapped by hand onto the cells of a spare cluster
(two-input NAND and NOR, AOI, OAI, MUX2, XNOR, inverters, ``buf_4`` and two
scan flip-flops). The nets that it reads already exist in release 1.2's
netlist, in both polarities, because the counters use them.

======================= ================= ======================================
New net                 Cell              Function
======================= ================= ======================================
``eco_lost_either``     ``nand2``         overrun of port B or C, from the
                                          inverted events
``eco_lost_clear_bc``   ``nand2``         write to ``OVERRUNS_B`` or
                                          ``OVERRUNS_C``, from the inverted clears
``eco_lost_kept``       ``nor2``          no write to an ``OVERRUNS`` register
``eco_lost_quiet``      ``nor2``          no overrun event of any port
``eco_lost_hold``       ``nand2``         not (flag and no clear)
``eco_lost_next``       ``nand2``         any event, or the flag and no clear
``eco_lost_flag``       ``sdfrbpq_1``     the flag, reset by the core reset
``eco_lost_read_13``    ``mux2``          ``STATUS`` decode selects the flag
                                          into read bit 13
``eco_lost_read_9``     ``mux2``          ``ID`` decode selects a one into read
                                          bit 9
``eco_lost_scan_out``   ``buf_4``         the flag's scan output, over a long
                                          link
======================= ================= ======================================

Read bit 8 needs no cell. The ``ID`` decode enters bit 8's read tree as the
single input ``B1`` of one AOI term, so that input is cut from the decode
and tied low by the tie cell of a used spare's cluster.

How the plan finds its nets
---------------------------

``eco/metal_plan.py`` reads release 1.2's final DEF and the slow Liberty
file, and finds every net by function, not by name:

* The overrun events are the Q outputs of the three ports' ``overrun``
  registers and the nets that buffers and inverters make from them.
* The three clears and the ``STATUS`` and ``ID`` decodes are found by a
  bit-parallel simulation of the netlist's logic, with the registers as free
  inputs and the bridge registers driven through their decode and settled
  states. A net qualifies only when it equals the wanted function over 2,048
  patterns and reads no register but the command address, command write,
  bridge state, run state and ``run``.
* A join point is a net of the reply register's fan-in that no bridge
  control register reaches (the read multiplexer's data side, so its select
  does not pass through ``decode_ready``). The plan forces the net's new
  value in the simulation and keeps it only if the reply's next value then
  changes exactly as the specification asks, and in no other case. Active
  high nets that no buffer drives come first, so that an existing buffer
  keeps driving its long wire.
* Spares are taken from the nearest clusters whose inputs are still on
  their tie nets. Each signal is tapped on the copy nearest the spare that
  has fewer than eight loads.
* The flag's clock, reset and scan enable come from nets that serve only
  that pin, whose root is the root of the register bank's (the ``CLK`` tree,
  the core reset synchroniser's bypass multiplexer, the ``SCAN_EN`` tree),
  and that have seven loads or fewer.
* The flag joins the shortest chain between two rising-edge registers, at
  the link whose detour is shortest.

``eco/metal_estimate.tcl`` then times the plan before any edit: the slack
at each join and tap on release 1.2's extracted wires (slow corner,
``func``), less what the slack loses when the edits are made in that
session alone, both with wires estimated from placement.

The plan
--------

These tables were written by ``make metal-plan metal-estimate`` on release
1.2's final layout before the edit, in the dev run and again, with the same
result, in the clean run of the release (``runs/release_1_3.rst``).
Distances are from the spare to the nearest pin of what it joins.

Spare cells:

==================== ======= ===== =============================== ========
Cell                 Cluster Kind  Role                            Distance
==================== ======= ===== =============================== ========
``spare_c43_nand_0`` 43      nand  overrun of port B or C          92 um
``spare_c43_nand_1`` 43      nand  write to OVERRUNS_B or _C       94 um
``spare_c42_nor_0``  42      nor   no write to an OVERRUNS         13 um
``spare_c57_nor_0``  57      nor   no overrun event                50 um
``spare_c38_flop_1`` 38      flop  the flag                        56 um
``spare_c38_nand_0`` 38      nand  flag and no clear               12 um
``spare_c38_nand_1`` 38      nand  next value of the flag          27 um
``spare_c38_mux_0``  38      mux   STATUS[13] into the read value  66 um
``spare_c42_mux_0``  42      mux   ID[9] into the read value       86 um
``spare_c38_buf_0``  38      buf   the flag's scan output          11 um
``spare_c42_tie_3``  42      tie   ID[8] input held low            62 um
==================== ======= ===== =============================== ========

Nets tapped, with their loads before and after (the library's limit is 8):

============================= ============================== ====== =====
Net                           Signal                         Before After
============================= ============================== ====== =====
``_15052_``                   overrun of port A              7      8
``net5660``                   overrun of port B, inverted    5      6
``_15184_``                   overrun of port C, inverted    5      6
``_15054_``                   write to OVERRUNS_A            7      8
``_15288_``                   write to OVERRUNS_B, inverted  4      5
``_15185_``                   write to OVERRUNS_C, inverted  6      7
``_04603_``                   STATUS decode                  4      5
``_04731_``                   ID decode (bit 9 mux S and A1,
                              leaves bit 8's tree)           5      6
``clknet_leaf_85__00194_``    clock leaf                     7      8
``net7215``                   core reset                     4      5
``net4643``                   scan enable                    2      3
``net7620``                   scan link into the flag        6      6
============================= ============================== ====== =====

The taps at 8 loads were the nearest copies with room; each had 7 loads,
which the plan's rule allows. No net needed a spare buffer to split it.

Join points and taps, with the slack at the driver in ns: setup at the slow
corner on release 1.2's extraction, less what the estimate loses with the
edit made (the expected slack), and hold at the fast corner likewise:

=================== ==================== ========= ======== ========= ========
Point               Driver               Setup     Setup    Hold      Hold
                                         extracted expected extracted expected
=================== ==================== ========= ======== ========= ========
bit 13 join         ``_26689_/Y``        +1.482    +1.097   +0.825    +0.945
bit 9 join          ``_26641_/Y``        +2.210    +1.622   +0.764    +0.905
bit 8 tie           ``_26450_/X``        +1.922    +1.856   +0.725    +0.747
overrun A tap       ``_36771_/X``        +6.011    +5.736   +0.449    +0.457
overrun B tap       ``rebuffer5660/Y``   +3.770    +3.375   +0.882    +0.940
overrun C tap       ``_36903_/Y``        +6.545    +5.474   +0.323    +0.345
clear A tap         ``_36773_/Y``        +2.342    +2.309   +0.555    +0.564
clear B tap         ``_37007_/Y``        +1.809    +1.374   +0.605    +0.620
clear C tap         ``_36904_/Y``        +1.516    +1.168   +0.595    +0.612
STATUS decode tap   ``_26322_/Y``        +1.183    +0.951   +1.526    +1.281
=================== ==================== ========= ======== ========= ========

On the estimated wires the flag's D pin has +1.218 ns of setup and +0.279
ns of hold, its scan input +6.099 and +0.480, and the scan pin that moves
to the flag +6.247 and +0.638. Every join keeps more than 0.9 ns, so the
flag stays in bit 13 and ``ID`` needs no other bit. The chip's worst path
(``run`` to ``reply_data[19]``, +0.199 ns) passes through none of these
nets, and no hold fix was planned.

Scan link: the flag goes into chain 13 (182 registers, which becomes 183,
so the chains stay 182 and 183 long) between
``u_core.u_reg_bank.group_threshold[20]`` and
``u_core.u_datapath.u_tree[8].u_group_tree.high_sum[11]``, both on the
rising edge. It takes the earlier register's value from the link's net
``net7620``, and the later register's ``SCD`` pin moves to the flag's
output through ``spare_c38_buf_0``, since that register is 1.4 mm away. The
buffer that drives ``net7620`` also drives functional loads, so it stays
where it is.

Nets routed again: 32 nets change pins (10 new, 8 tie nets, 14 design
nets). At release 1.2's rate of 255 moved neighbours for 325 changed nets,
about 57 are routed again, which is the goal.

Masks expected to change, as the changed area (XOR) of each layer: the old
wires of every changed net go and as much comes back, the new nets run at
their half perimeter on Metal2 and Metal3 with two Via1 cuts a pin, and the
metal fill around them is drawn again over as much area:

=========== ============== ================
Layer       Wires, um2     Fill, um2
=========== ============== ================
Metal1      0              0
Via1        12.0
Metal2      403.9          403.9
Via2        9.5
Metal3      614.3          614.3
Via3        2.0
Metal4      223.4          223.4
Via4        2.2
Metal5      648.6          648.6
=========== ============== ================

Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as they
are.

The edit
--------

``eco/metal_edit.tcl`` runs on a copy of release 1.2's final database. It
checks that each pin is on the net that the plan names before it moves it,
lifts ``dont_touch`` for the edited cells and nets, removes the wires of
the changed nets, holds every other signal and clock net under
``dont_touch``, and routes the changed nets incrementally. No antenna
repair runs, because a diode would be a new cell. The script then checks
that every cell keeps its master, place and orientation, and the flow
writes the final database, DEF, netlist and GDS, which are sealed and
filled as release 1.2's.

Result
------

In the clean run of the release (signoff_metal_1, ``runs/release_1_3.rst``)
the edit used the planned 10 spares and one tie cell, changed the pins of
32 nets and routed only those again, with no violation left and no antenna
violation. Sign-off's ``[frozen]`` check found no change of ports, pins,
outline, placement, base layers, the four grid layers or the clock tree
beyond the flag's flip-flop, and its goals no cell added, removed, resized
or moved. The worst setup slack is +0.181 ns at the slow corner (release
1.2: +0.199 ns), on the same path, which the new wires' coupling to two of
its nets slows by 19 ps; hold is unchanged. The final netlist is equivalent
to the twice-patched RTL. The mask comparison found every base layer and
the four grid layers equal; Metal2 and Metal3 changed less than the plan
expected and Via3 to Metal5 more, because the router took the long scan
link and the re-routed link net onto Metal4 and Metal5.
