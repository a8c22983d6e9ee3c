Trigger concentrator interface
==============================

The trigger concentrator takes one crossing from each of three front-end
ports every 24.95 ns, looks up the energy and group of each of its nine
trigger cells, sums the groups, and sends the two largest groups of the
crossing on a 16-pin DDR link. This document gives what you see at the pins
and registers, fully enough to build a bench or a controller from it.

Clocks and rates
----------------

======== ============== ============== ===========================================
Clock    Frequency      Period (ns)    Relation
======== ============== ============== ===========================================
CLK      120.24 MHz     8.3167         core clock; a frame is three cycles
A_CLK    40.08 MHz      24.9501        asynchronous to CLK, phase free and drifting
B_CLK    40.08 MHz      24.9501        as A_CLK
C_CLK    40.08 MHz      24.9501        as A_CLK
RING_CLK 10 MHz         100.0          asynchronous
OUT_CLK  40.08 MHz      24.9501        CLK divided by 3, 50% duty, driven by the chip
======== ============== ============== ===========================================

In scan shift CLK runs at 25 MHz (40 ns). The port clocks run at exactly one
third of the CLK frequency, but their phase against CLK is unknown and may
drift, at any rate, within the limits below. Each port-clock period must
still keep to the clock jitter given in the integration document, section
Clocks. A port's phase may move up to 2 CLK periods (16.6 ns) later, or less
than 6 crossings (18 CLK periods, 149.7 ns) earlier, than it was when the
port started after its reset, without a crossing being lost. An earlier
phase adds itself to the latency, since the pop schedule stays where the
port started (see Latency and throughput). RING_CLK may stop between frames.

Pins
----

=================== ===== =====================================================
Pin                 Dir   Function
=================== ===== =====================================================
CLK                 in    core clock
RST_N               in    chip reset, active low, asynchronous assertion
RING_RST_N          in    ring reset, active low, asynchronous assertion
A_CLK, B_CLK, C_CLK in    forwarded port clocks
A_DATA[12:0]        in    port A half-words; scan inputs 0 to 12 in test mode
B_DATA[12:0]        in    port B half-words; B_DATA[2:0] are scan inputs 13 to 15
C_DATA[12:0]        in    port C half-words
RING_CLK            in    ring clock
RING_DIN            in    ring serial input
RING_DOUT           out   ring serial output
OUT_CLK             out   forwarded output clock
OUT_DATA[15:0]      out   output half-words; scan outputs 0 to 15 in test mode
TEST_MODE           in    0 in use; 1 puts every register on CLK for scan
SCAN_EN             in    0 in use; 1 shifts the scan chains
BIST_MODE           in    0 in use; 1 allows the memory BIST to start
=================== ===== =====================================================

The pad ring, with the supply pads and the pad order, is given in the
pinout document.

Port word
---------

Each port sends one 26-bit word per crossing, in two 13-bit halves. Bits
25:13 are driven after the rising edge of the port clock and bits 12:0 after
the following falling edge. Each half is valid from 5.0 ns after its edge
until 1.0 ns after the next edge. The chip captures the first half on the
falling edge and the second half on the next rising edge.

===== ======== ==================================================
Bits  Field    Meaning
===== ======== ==================================================
25:19 code0    float code of cell 0
18:12 code1    float code of cell 1
11:5  code2    float code of cell 2
4:2   tag      crossing tag, counted by the front end modulo 8
1     par_hi   even parity of the first half: ``^word[25:13] ^ word[1] == 0``
0     par_lo   even parity of bits 12:2: ``^word[12:2] ^ word[0] == 0``
===== ======== ==================================================

A float code has a 4-bit exponent (bits 6:3) and a 3-bit mantissa (bits
2:0). Its value is the mantissa where the exponent is 0, and otherwise
``(8 + m) << (e - 1)``. The chip does not decode input codes itself: the
table of each port maps a code to a calibrated energy.

Cells are numbered by position ``p = 3 * port + cell``, with port A as 0,
B as 1 and C as 2, so positions run from 0 to 8.

Receive FIFO and pop schedule
-----------------------------

Each port writes its words into a 16-entry FIFO on its own clock, one word
at every rising edge once its receiver is out of reset. The core reads each
FIFO on a fixed schedule. After ``RST_N`` or the port's soft reset, the read
side waits until it sees the first word. It pops at the first frame boundary
that comes at least 3 CLK cycles after that, and then at every frame
boundary. The margin of 3 cycles sets the later limit of the drift given
above, and the overrun case below sets the earlier one.

A pop finds one of three cases, judged from the synchronised write pointer:

=========== =========================== ===========================================
Case        Condition                   Result
=========== =========================== ===========================================
normal      1 to 8 words held           the oldest word held is taken
underrun    no word held                an empty word with the slip flag; the
                                        underrun counter counts; the read pointer
                                        still moves on, unless it already leads
                                        the write pointer by 2
overrun     more than 8 words written   an empty word with the slip flag; the
            since the read pointer      overrun counter counts; the read pointer
                                        moves to the newest word seen
=========== =========================== ===========================================

The synchronised write pointer lags the port's own by up to one port-clock
period, and the port may write again in the pop cycle. The 16 entries leave
room for both, so a normal pop always delivers the oldest word held.

Because the read pointer moves on at an underrun, a word that arrives late
once is lost, and the next crossing of that port is taken in its right frame.
A port that drifts later than the allowance underruns at every pop from then
on, which its underrun counter shows. Its soft reset starts it again.
A word whose parity fails is kept in the pipeline as an empty word with the
parity flag, and the port's parity counter counts. Parity and slip counters
count at every pop, whether ``run`` is set or not.

Which frame a port's first word lands in can differ by one between resets.
Set the alignment delays after each reset from the aligned tags.

Alignment
---------

While ``run`` is 1 each port's popped word is written to its alignment
buffer, and the word written ``DELAY_x`` frames earlier (0 to 255) is read
back in the same frame. Delay 0 reads the word just written. Entries not
yet written since ``run`` was set read as absent. A frame without a pop
writes an absent word. A delay change takes effect at the next frame.

A port's aligned word is *present* when it was written since ``run`` was
set, came from a normal pop, and has good parity. A word that is absent, has
the slip flag or has the parity flag gives no cells.

Tables
------

Each port has a table of 512 words of 32 bits. Cell ``c`` of that port with
code ``k`` reads word ``{c[1:0], k[6:0]}``, that is address ``128 * c + k``.
Addresses 384 to 511 are never read by the datapath.

====== ======= ===========================================================
Bits   Field   Meaning
====== ======= ===========================================================
18:0   energy  calibrated linear energy
22:19  group   group number; 15, or any value of NUM_GROUPS or more, is no group
31:23  spare   stored and read back, unused
====== ======= ===========================================================

NUM_GROUPS is 10 in this chip; register ``ID`` gives it.

The tables are undefined after power-up and after ``RST_N``, because a reset
in the middle of a table access can leave the SRAM contents damaged. Load
all three tables after every ``RST_N`` and after every memory BIST, before
you set ``run``.

Groups and result
-----------------

For every group ``g`` below NUM_GROUPS, the cells of present words whose
group is ``g`` form the group. A group is *present* when it has at least one
cell, even of energy 0. Its sum is the sum of those cells' energies (23 bits,
never overflowing), and its largest cell is the one with the highest energy,
the lowest position on a tie.

A present group *qualifies* when its sum is at least ``GROUP_THRESHOLD``
(release 1.1 on; release 1.0 has no threshold, which acts as a threshold of
0). The sum is compared before ``OUT_SHIFT``. The two results are the
qualifying group with the largest sum and the qualifying group with the next
largest sum. On equal sums the lower group number comes first. Each result
gives:

- an energy code: the float code of ``sum >> OUT_SHIFT``, as below;
- a location ``9 * g + p``, where ``p`` is the position of the group's
  largest cell (0 to 89).

Where there is no such group, because fewer than two groups qualify, the
energy code is 0 and the location 127. With ``GROUP_THRESHOLD`` at 0 every
present group qualifies.

The float code of a value ``v`` is ``v`` itself for ``v < 8``. Otherwise,
with ``n = floor(log2(v))`` and ``e = n - 2``, it is ``e << 3 | ((v >> (n -
3)) & 7)``, rounded down, and 127 when ``e > 15`` (``v`` of 262144 or more).

Output word
-----------

One 32-bit word is sent every frame, on the rising edge of ``OUT_CLK`` and
the falling edge after it.

===== =========== =============================================================
Bits  Field       Meaning
===== =========== =============================================================
31:29 tag         port A's tag where its aligned word is present, else 0
28    error       a parity flag or slip flag in any aligned word of the crossing,
                  or present words whose tags differ
27:21 energy1     energy code of the largest group
20:14 location1   location of the largest group
13:7  energy2     energy code of the second group
6:0   location2   location of the second group
===== =========== =============================================================

While ``run`` is 0, and in frames whose three aligned words are absent, the
word is the idle word ``0x001FC07F``: tag 0, no error, no groups. When a
write to ``CONTROL`` changes ``run``, every word launched before the last bit
of the write request reaches ``RING_DIN`` follows the old value, and every
word launched after the start bit of its reply leaves ``RING_DOUT`` follows
the new one. A word launched in between may carry its crossing or be idle,
which of the two is free, but once a word has followed the new value every
later word does too.

``OUT_DATA`` carries bits 31:16 after the rising edge of ``OUT_CLK`` and
bits 15:0 after its falling edge. Each half is valid from 5.5 ns before the
next ``OUT_CLK`` edge until that edge, at the pins, so a receiver takes bits
31:16 on the falling edge and bits 15:0 on the next rising edge. ``OUT_CLK``
is low while ``RST_N`` is low and starts within 3 CLK cycles after the
release.

Latency and throughput
----------------------

One crossing is accepted and one result sent every frame, whatever the
number of groups. The latency from the port-clock edge that launches a
crossing's second half, on the latest of the three ports, to the ``OUT_CLK``
rising edge that launches its result is at most 24 CLK cycles with every
delay at its minimum. The design allows 22 at most: 1.5 cycles to the FIFO
write, 3 through the pointer synchroniser, 5 for the start margin and the
wait for a frame boundary, 12 from the pop through the pipeline and 0.5 to
the pin. The bench measures 21.53 cycles at most over the port phases, and
with the pads and trees of release 3.1 the result reaches the ``OUT_CLK``
pin at most 186.73 ns (22.45 cycles) after the port edge at the slow corner.
A port whose clock has drifted earlier since its start adds that drift, so
the 24 cycles (199.6 ns) hold for up to 12.8 ns of it.

Register ring
-------------

The ring is a serial link through one or more chips, clocked by
``RING_CLK``. ``RING_DIN`` is sampled on the rising edge; ``RING_DOUT``
changes after the rising edge. The line idles at 0. A frame is 53 bits,
sent first bit first:

====== ======= ===== ==========================================================
Order  Field   Bits  Meaning
====== ======= ===== ==========================================================
1      start   1     always 1
2      reply   1     0 for a request, 1 for a reply
3      write   1     1 for a write
4      status  1     in a reply, 1 when the request was not executed
5-8    hop     4     chips still to pass, most significant bit first
9-19   addr    11    word address, most significant bit first
20-51  data    32    write data, read data or reason code, most significant first
52     parity  1     even parity over reply, write, status, hop, addr and data
53     stop    1     always 1
====== ======= ===== ==========================================================

A chip handles each frame that it receives whole:

================================== ==============================================
Frame received                     Action
================================== ==============================================
stop bit 0                         dropped: neither executed nor forwarded
reply                              forwarded unchanged
request, hop not 0                 forwarded with hop decreased by one; the new
                                   parity bit is the received one, inverted only
                                   when the decrease changes the parity of hop,
                                   so that an error stays visible downstream
request, hop 0, bad parity         reply with status 1 and data 2
request, hop 0, refused            reply with status 1 and data 1
request, hop 0, read               reply with status 0 and the data read
request, hop 0, write              executed; reply with status 0 and the
                                   request's data
================================== ==============================================

A reply keeps the request's write flag, hop (0) and address, and carries a
fresh parity bit. Each frame that a chip sends begins within 16 ``RING_CLK``
cycles of the received frame's stop bit. Leave at least 24 idle bits
between the frames that you send to one chip; a frame that completes while
the chip is still sending is dropped.

After ``RING_RST_N`` or ``RST_N`` is released, hold ``RING_DIN`` at 0 for 66
rising edges of ``RING_CLK``. The receiver takes a start bit only after
that. A 1 at any of the last 64 of those edges makes the receiver wait for
64 zeros after it. While either reset is low the chip sends only 0 and
neither executes nor forwards any frame. The chip also drops every frame
that completes while ``CLK`` is stopped after a reset, and those that
complete before the second ``RING_CLK`` rising edge after the fifth ``CLK``
edge once it runs again.

Address map
-----------

=============== ========================================================
Address         Contents
=============== ========================================================
0x000 - 0x1FF   table of port A
0x200 - 0x3FF   table of port B
0x400 - 0x5FF   table of port C
0x600 - 0x7FF   registers
=============== ========================================================

A table access is refused while ``run`` is 1 or the memory BIST is busy.
Otherwise a table write stores the 32-bit word, and a read returns it.

======= ================ ===== ===================================================
Address Name             Reset Fields
======= ================ ===== ===================================================
0x600   CONTROL          0     [0] run (rw); [8] bist_start (write 1 to start,
                               reads 0)
0x601   PORT_RESET       0     [0] port A, [1] port B, [2] port C soft reset (rw)
0x602   DELAY_A          0     [7:0] alignment delay of port A, in frames (rw)
0x603   DELAY_B          0     [7:0] as DELAY_A, port B
0x604   DELAY_C          0     [7:0] as DELAY_A, port C
0x605   OUT_SHIFT        0     [2:0] right shift of the group sums before
                               encoding (rw)
0x606   STATUS           n/a   [0] datapath running; [1] BIST_MODE as seen by
                               the core; [2] BIST busy; [3] BIST done, cleared
                               when a test starts; [9:4] BIST
                               fail of alignment A, B, C and table A, B, C; [12:10]
                               pop schedule started, ports A, B, C; [13] lost
                               crossing, reset 0, new in release 1.3 (ro)
0x607   ID               n/a   [31:8] 0x7CC200 in releases 3.0 and 3.1 (0x7CC100 in
                               release 2.0, 0x7CC002 in release 1.3, 0x7CC001
                               before), [7:0] NUM_GROUPS (ro)
0x608   BIST_ADDR_A      0     [8:0] first failing address of alignment A (ro);
                               0x609 and 0x60A for alignment B and C, 0x60B to
                               0x60D for tables A to C
0x60E   ALIGNED_TAGS     0     last crossing aligned while running, tag 0 where the
                               word is not present: [2:0] tag A, [3] A present,
                               [6:4] tag B, [7] B present, [10:8] tag C, [11] C
                               present (ro)
0x610   PARITY_ERRORS_A  0     [15:0] count; 0x611 and 0x612 for B and C
0x613   UNDERRUNS_A      0     [15:0] count; 0x614 and 0x615 for B and C
0x616   OVERRUNS_A       0     [15:0] count; 0x617 and 0x618 for B and C
0x619   TAG_MISMATCHES   0     [15:0] crossings whose present words' tags differ
0x61A   GROUP_THRESHOLD  0     [22:0] lowest group sum that qualifies (rw). The
                               register is new in release 1.1.
======= ================ ===== ===================================================

Bits not listed read 0 and ignore writes. Other register addresses read 0
and ignore writes, which are replied to with status 0. A write to a
read-only register is ignored and replied to with status 0. Counters stop
at 0xFFFF, and any write clears one. Where a counter is cleared and counts
in the same cycle, the clear wins and that event is not counted.

A write to ``CONTROL`` is refused as a whole when it sets ``bist_start``
while ``run`` is 1, while ``BIST_MODE`` is 0 or while the BIST is busy, and
when it sets ``run`` while the BIST is busy, or sets ``run`` and
``bist_start`` together. Requests reach the registers one
at a time in the order in which the chip receives them, so of two writes to
one register the later one stands.

``STATUS[13]``, the lost-crossing flag, is set in the cycle after any
port's overrun event, that is, in the cycle after each event that
``OVERRUNS_A``, ``OVERRUNS_B`` or ``OVERRUNS_C`` counts, and also when that
counter already stands at 0xFFFF. Any write to one of the three ``OVERRUNS``
registers clears it. Where an overrun of any port falls in the cycle of such a
write, the set wins: the flag reads 1 afterwards, while the written counter
reads 0 because its clear wins over its count. The flag can therefore read 1
while every ``OVERRUNS`` counter reads 0. Its next value is the OR of the
three overrun events, or the flag itself when no ``OVERRUNS`` register is
written. ``RST_N`` clears it, and ``RING_RST_N`` and the port soft resets
leave it as it is. Poll ``STATUS`` and read the three counters only when the
flag is 1.

A write to ``GROUP_THRESHOLD`` may come at any time, also while ``run`` is
1, and is never refused. Each output word is built with one threshold, the
old or the new, never a mix of the two results. Every word whose launching
``OUT_CLK`` rising edge comes before the last bit of the write request
reaches ``RING_DIN`` uses the old value, and every word launched after the
start bit of the write's reply leaves ``RING_DOUT`` uses the new one. For the
words in between, which one applies is free, but once a word has used the
new value every later word does too. The register is reset by ``RST_N``
only, so ``RING_RST_N`` and the port soft resets leave it as it is. The same
holds for ``OUT_SHIFT`` and the three delays.

Setting ``run`` starts the datapath at a frame boundary and restarts the
alignment buffers empty. A write of ``run`` = 1 while it is 1 changes
nothing. Clearing it stops the datapath at a frame boundary; table access is
then possible after a few cycles, which the reply waits for.

Memory BIST
-----------

With ``BIST_MODE`` at 1 and ``run`` at 0, writing ``bist_start`` runs a
March C- test on all six SRAMs at once at the CLK rate: up (w0); up (r0, w1);
up (r1, w0); down (r0, w1); down (r1, w0); up (r0), with all-zero and
all-one words. The 512-word tables take about 5,150 cycles (43 us). When it
ends, ``STATUS`` shows done and each memory's fail flag, and each
``BIST_ADDR`` register gives the first address that failed, in test order,
and 0 where it did not fail.
The SRAMs then hold zeros, so load the tables again. ``BIST_MODE`` is read
only when the test starts.

Resets
------

=============== ============================= ============================================
Reset           Minimum                       What it clears
=============== ============================= ============================================
RST_N           200 ns (2 RING_CLK periods)   every register of the core, the port
                                              receivers on both sides of each FIFO, both
                                              halves of the ring bridge and the ring link
RING_RST_N      200 ns (2 RING_CLK periods)   the ring link and both halves of the ring
                                              bridge; the datapath and the registers run on
PORT_RESET bit  75 ns (3 port-clock periods)  that port's receiver on both sides of its FIFO
=============== ============================= ============================================

Each reset asserts asynchronously and is released through a synchroniser in
each clock domain that it resets. The CLK half of the ring bridge is the one
exception: ``RING_RST_N`` reaches it at the second or third CLK edge after
the pin falls, while ``RST_N`` clears it at once. The minimum covers two
edges of the slowest clock that the reset clears, so that each synchroniser
releases only after a full clear. Clocks need not run during a reset.

While ``RST_N`` is low, ``OUT_CLK`` is low, ``OUT_DATA`` is 0 and
``RING_DOUT`` is 0. After its release the output sends idle words, every
register holds its reset value and the pop schedules start again. A port
does not take words while its receiver is in reset, so the word in flight
when a reset ends is not taken.

``RING_RST_N`` alone stops the ring at once. A frame being received or
sent is lost, a request being executed either completes or is not executed,
and no reply is sent for it. Registers, tables and the datapath are not
otherwise touched.

A port's soft reset holds that port's receiver in reset while its bit is 1.
Its pops stop from the next frame, and ``DELAY_x`` frames after that its
aligned words become absent: its cells are empty, without an error. Its
counters stop and keep what they counted, the last pop before the bit was
set included. When the bit is cleared the port waits for its first word and
starts its pop schedule again, so set its delay afresh from the aligned
tags.

Test mode
---------

With ``TEST_MODE`` at 1, every register runs on ``CLK``, asynchronous resets
follow ``RST_N`` directly, and ``OUT_DATA[i]`` carries scan output ``i``.
``OUT_CLK`` then carries ``CLK`` itself, with the divider bypassed, and it
toggles while ``RST_N`` is low too. The reset values of ``OUT_CLK`` and
``OUT_DATA`` above hold only with ``TEST_MODE`` at 0.
With ``SCAN_EN`` at 1 as well, the chains shift from ``A_DATA[12:0]`` (chains
0 to 12) and ``B_DATA[2:0]`` (chains 13 to 15). A chain of n registers
shifts in n cycles of ``CLK``: its falling-edge registers, at its head,
take their bit on the falling edge and the rising-edge registers after them
on the rising edge. The chains and their lengths are given in the scan
document.
