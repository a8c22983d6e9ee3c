diff -ruN a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -122,6 +122,8 @@
   logic [15:0]         counter [COUNTERS];
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
+  logic                overrun_clear;
+  logic                lost_crossing;
 
   // request toggle into the core clock
   sync_2ff u_request_sync (
@@ -317,6 +319,19 @@
     end
   end
 
+  // lost crossing flag
+  // An overrun in the cycle of a write to an OVERRUNS register sets the flag,
+  // so that no overrun of one port can vanish by a clear of another's counter.
+  assign overrun_clear = |counter_clear[8:6];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_crossing <= 1'b0;
+    end else begin
+      lost_crossing <= |overrun || (lost_crossing && !overrun_clear);
+    end
+  end
+
   // register read
   always_comb begin
     read_value = '0;
@@ -327,7 +342,7 @@
       DELAY_B: read_value[7:0] = delay_b;
       DELAY_C: read_value[7:0] = delay_c;
       OUT_SHIFT: read_value[2:0] = out_shift;
-      STATUS: read_value[12:0] = {started, bist_fail, bist_done, bist_busy, bist_mode, run_active};
+      STATUS: read_value[13:0] = {lost_crossing, started, bist_fail, bist_done, bist_busy, bist_mode, run_active};
       ID: read_value = {CHIP_ID, 8'(NUM_GROUPS)};
       BIST_ADDR_ALIGN_A: read_value[8:0] = bist_fail_address[0];
       BIST_ADDR_ALIGN_B: read_value[8:0] = bist_fail_address[1];
diff -ruN a/rtl/tcc_pkg.sv b/rtl/tcc_pkg.sv
--- a/rtl/tcc_pkg.sv
+++ b/rtl/tcc_pkg.sv
@@ -17,6 +17,6 @@
 
   localparam logic [6:0] NO_LOCATION = 7'd127;
   localparam logic [31:0] IDLE_WORD = 32'h001F_C07F;
-  localparam logic [23:0] CHIP_ID = 24'h7CC001;
+  localparam logic [23:0] CHIP_ID = 24'h7CC002;
 
 endpackage
diff -ruN a/model/tcc_model_pkg.sv b/model/tcc_model_pkg.sv
--- a/model/tcc_model_pkg.sv
+++ b/model/tcc_model_pkg.sv
@@ -6,7 +6,7 @@
 
   // output word and identity
   localparam logic [31:0] IDLE_WORD = 32'h001F_C07F;
-  localparam logic [23:0] ID_CODE = 24'h7CC001;
+  localparam logic [23:0] ID_CODE = 24'h7CC002;
   localparam logic [6:0] NO_LOCATION = 7'd127;
 
   // register map
@@ -35,6 +35,7 @@
   localparam int STATUS_BIST_DONE = 3;
   localparam int STATUS_BIST_FAIL = 4;
   localparam int STATUS_STARTED = 10;
+  localparam int STATUS_LOST_CROSSING = 13;
 
   // reply reason codes
   localparam logic [31:0] REASON_REFUSED = 32'd1;
@@ -403,12 +404,28 @@
     return 0;
   endfunction
 
+  function automatic bit register_is_overrun_counter(logic [10:0] address);
+    return address >= ADDR_OVERRUNS && address <= ADDR_OVERRUNS + 11'd2;
+  endfunction
+
+  // Next lost-crossing flag: an overrun sets it and wins over the clear by an OVERRUNS write
+  function automatic bit lost_crossing_next(bit flag, logic [2:0] overrun, bit overrun_write);
+    return |overrun || (flag && !overrun_write);
+  endfunction
+
   function automatic logic [15:0] counter_add(logic [15:0] count, int events);
     longint total;
     total = longint'(count) + events;
     return (total > COUNTER_MAX) ? 16'hFFFF : 16'(total);
   endfunction
 
+  // Overrun counter and flag after one overrun `offset` cycles after a write that clears that
+  // counter, with no other overrun; a negative offset is an overrun before the write
+  function automatic void overrun_write_outcome(int offset, output logic [15:0] count, output bit flag);
+    count = (offset > 0) ? counter_add(16'd0, 1) : 16'd0;
+    flag = (offset < 0) ? lost_crossing_next(1'b1, 3'b000, 1'b1) : lost_crossing_next(1'b0, 3'b001, offset == 0);
+  endfunction
+
   // Register file and tables of a chip seen through the ring
   class register_model;
     logic [31:0] control;
@@ -420,6 +437,7 @@
     logic [31:0] memory [1536];
     bit bist_mode;
     bit bist_busy;
+    bit lost_crossing;
 
     function new();
       reset();
@@ -436,6 +454,7 @@
       for (int index = 0; index < 10; index++)
         counter[index] = 0;
       bist_busy = 0;
+      lost_crossing = 0;
     endfunction
 
     function logic [31:0] read_register(logic [10:0] address);
@@ -447,7 +466,7 @@
         ADDR_DELAY_C: return delay[2];
         ADDR_OUT_SHIFT: return out_shift;
         ADDR_GROUP_THRESHOLD: return group_threshold;
-        ADDR_STATUS: return {30'd0, bist_mode, control[CONTROL_RUN]};
+        ADDR_STATUS: return {18'd0, lost_crossing, 11'd0, bist_mode, control[CONTROL_RUN]};
         ADDR_ID: return {ID_CODE, 8'(NUM_GROUPS)};
         default:
           if (register_is_counter(address))
@@ -486,8 +505,11 @@
         ADDR_OUT_SHIFT: out_shift = masked;
         ADDR_GROUP_THRESHOLD: group_threshold = masked;
         default:
-          if (register_is_counter(fields.address))
+          if (register_is_counter(fields.address)) begin
             counter[fields.address - ADDR_PARITY_ERRORS] = 0;
+            if (register_is_overrun_counter(fields.address))
+              lost_crossing = lost_crossing_next(lost_crossing, 3'b000, 1'b1);
+          end
       endcase
       return ring_reply(request, 1'b0, fields.data);
     endfunction
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -54,7 +54,7 @@
 
 A run prints progress lines, ``BENCH FAIL <reason>`` through ``$error`` at the first mismatch
 (Verilator then stops), and ``BENCH PASS`` as its last line of its own. A watchdog stops a run
-after 8 ms of simulated time (``+watchdog_ns``); the longest run needs about 2.7 ms.
+after 12 ms of simulated time (``+watchdog_ns``); the longest run needs about 6.0 ms.
 
 Runs
 ----
@@ -63,28 +63,34 @@
 median of three, on this machine while other jobs loaded it (load average 9 to 13); on an idle
 machine they were up to a fifth shorter. The third column is the simulated time.
 
-============================== ====== ====== ==================================================
-Plusargs                       Wall   Sim    Checks
-============================== ====== ====== ==================================================
-``+test=workload +seed=1``     3.0 s  1.3 ms saturated stream, lockstep, ``cycles_per_result``
-``+test=latency +seed=1``      1.1 s  0.7 ms latency over 72 port phases, 24 RST_N releases
-``+test=align +seed=1``        1.3 s  0.9 ms delays from ``ALIGNED_TAGS``, 0, 255 and mixed
-``+test=reset_chip +seed=1``   3.7 s  2.9 ms RST_N alone and with the other resets
-``+test=reset_ring +seed=1``   4.3 s  3.1 ms RING_RST_N alone and each soft reset
-``+test=ring +seed=1``         3.5 s  2.7 ms register map, refusals, frame errors, forwarding
-``+test=bist +seed=1``         1.9 s  1.0 ms memory BIST, refusals around it, reload
-``+test=drift +seed=1``        2.7 s  2.5 ms port drift, late word, overrun, counter limits
-``+test=parity +seed=1``       1.7 s  0.9 ms parity errors, tag mismatches, counters
-``+test=ranking +seed=1``      2.3 s  1.4 ms largest cell of every pair, equal sums, group sums
-``+test=test_mode +seed=1``    0.4 s  0.3 ms test mode from a reset, resets following ``RST_N``
-``+test=threshold +seed=1``    4.8 s  2.1 ms group threshold: register, sums around it, changes
-============================== ====== ====== ==================================================
+================================ ====== ====== ==================================================
+Plusargs                         Wall   Sim    Checks
+================================ ====== ====== ==================================================
+``+test=workload +seed=1``       3.0 s  1.3 ms saturated stream, lockstep, ``cycles_per_result``
+``+test=latency +seed=1``        1.1 s  0.7 ms latency over 72 port phases, 24 RST_N releases
+``+test=align +seed=1``          1.3 s  0.9 ms delays from ``ALIGNED_TAGS``, 0, 255 and mixed
+``+test=reset_chip +seed=1``     3.7 s  2.9 ms RST_N alone and with the other resets
+``+test=reset_ring +seed=1``     4.3 s  3.1 ms RING_RST_N alone and each soft reset
+``+test=ring +seed=1``           3.5 s  2.7 ms register map, refusals, frame errors, forwarding
+``+test=bist +seed=1``           1.9 s  1.0 ms memory BIST, refusals around it, reload
+``+test=drift +seed=1``          2.7 s  2.5 ms port drift, late word, overrun, counter limits
+``+test=parity +seed=1``         1.7 s  0.9 ms parity errors, tag mismatches, counters
+``+test=ranking +seed=1``        2.3 s  1.4 ms largest cell of every pair, equal sums, group sums
+``+test=test_mode +seed=1``      0.4 s  0.3 ms test mode from a reset, resets following ``RST_N``
+``+test=threshold +seed=1``      4.8 s  2.1 ms group threshold: register, sums around it, changes
+``+test=lost_crossing +seed=1``  7.8 s  4.2 ms lost-crossing flag: set, clear, same cycle, resets
+``+test=registers +seed=1``      n/a    6.0 ms ``threshold`` and then ``lost_crossing`` in one run, the entry of the
+                                               sign-off configuration of release 1.3, whose bench takes twelve runs at
+                                               most
+================================ ====== ====== ==================================================
 
 The bist row is the median of eight runs at a load average of 3 to 4 and the latency row the
 median of three at a load average of 5 to 6. The threshold, reset_chip and reset_ring rows are
 medians of three with the RTL of release 1.1, at a load average of 6 to 7 for the threshold row
-and of about 7 for the two reset rows. Sign-off's bench check gave 17.2 s for the eleven runs of
-release 1.0 together.
+and of about 7 for the two reset rows. The lost_crossing row is the median of three with the RTL
+of release 1.3, at a load average of about 5. The registers row was timed only on a build without
+optimisation (82 s), so its wall time is not given. Sign-off's bench check gave 17.2 s for the eleven
+runs of release 1.0 together.
 
 ``+test=smoke`` is a short run for bench work and is not in the set. ``+codes=N`` and
 ``+frames=N`` change the workload's codes per cell (16) and its steady-state frames (1,500), and
@@ -151,7 +157,8 @@
     and checks 1,500 frames in lockstep. It prints ``FIGURE cycles_per_result`` from the
     ``OUT_CLK`` times of the first and last result words over the number of words, and
     ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` for the window of the power
-    activity. All ten counters must read 0 and ``STATUS`` must show running and started.
+    activity. All ten counters must read 0 and ``STATUS`` must show running and started, with
+    the lost-crossing flag clear.
 
 ``latency``
     Loads small tables once and then takes 24 steps, so that the tables must also come through each
@@ -197,7 +204,8 @@
     17 ring cycles after it, then together with ``RING_RST_N`` and every soft reset set, with the
     port clocks stopped. After each: idle words, a ring frame in the first bit time after the
     release that must be ignored, ``OUT_SHIFT`` at 0 (the interrupted write is not executed
-    after the release), ``STATUS`` with the pop schedules started again and one further
+    after the release), ``STATUS`` with the pop schedules started again and the lost-crossing
+    flag clear, and one further
     register at its reset value. Port words launched before the release carry bad parity and
     one word four periods after it does too, so ``PARITY_ERRORS`` must read exactly 1 (one port
     in turn, all three in the last trial): no word in flight was taken, and the words after the
@@ -254,7 +262,7 @@
     an underrun count of 1, and the next crossing in its right frame. Then ports B and C stopped
     for 65,600 frames (``UNDERRUNS_B`` and ``UNDERRUNS_C`` stop at 0xFFFF, a write clears each,
     and they count on from 0), restarted with their soft resets, and port C eight periods
-    earlier for one overrun.
+    earlier for one overrun, which must set the lost-crossing flag.
 
 ``parity``
     24 bad words spread over the ports (each parity bit and data bits), 10 tag mismatches on
@@ -281,10 +289,53 @@
     later words are zero. Each ``PARITY_ERRORS`` must then read 1, which shows that each
     receiver left its reset with ``RST_N`` and took that word. ``UNDERRUNS`` must read 0 and
     ``OVERRUNS`` more than 0, because three words arrive for each pop, ``STATUS`` must show the
-    three pop schedules started, and a delay written over the ring reads back. Then
+    three pop schedules started and the lost-crossing flag set, and a delay written over the
+    ring reads back. Then
     ``TEST_MODE`` falls during ``RST_N``, and a normal power-up, a reload and 100 frames in
     lockstep follow.
 
+``lost_crossing``
+    The lost-crossing flag (``STATUS[13]``) and ``ID`` with the datapath stopped. An overrun is
+    made by a burst of ten extra words on one port: its clock runs at twice the rate for 20
+    edges and then goes on at its own phase. A soft reset of the port before each burst brings
+    its FIFO to the level of a start, so that the burst overruns it exactly once. ``ID`` must
+    read 0x7CC002 in bits 31:8 and ``NUM_GROUPS`` below, and the flag and the three ``OVERRUNS``
+    counters 0 after power-up.
+
+    Each port in turn overruns once, which sets the flag and counts 1 in its own counter only.
+    Writes to ``UNDERRUNS_C``, ``TAG_MISMATCHES`` and ``PARITY_ERRORS`` (the neighbours of the
+    ``OVERRUNS`` addresses) and to ``STATUS`` keep the flag. A write to the next port's
+    ``OVERRUNS`` clears it and leaves the count, so that each of the three registers is seen
+    clearing the flag.
+
+    The sweep then moves one overrun of a random port across the write that clears its counter,
+    in steps of one ``CLK`` period. The write's stop bit is sampled a quarter cycle into a
+    chosen ``CLK`` cycle of an output frame, which the bench reaches by picking the ring edge
+    that starts the request, because each ring edge moves 0.2 ns against the frame at the default
+    period. Each trial begins with a soft reset of the port. The burst
+    starts a chosen number of frames from the stop bit, so the offset between overrun and write
+    moves by the ``CLK`` cycle and the frame together, plus a constant of the chip that the
+    bench does not need to know. An overrun before the write cycle leaves the counter at 0 and
+    the flag clear, one in that cycle leaves the counter at 0 and the flag set, and one after it
+    gives a count of 1 and the flag set. Every offset must give one of these three pairs, and in
+    that order as the offset grows. Offsets from -96 to 60 periods, in whole frames, find where
+    the count starts to read 1 by halving, and every offset from two below the last frame that
+    read 0 to two above the first that read 1 must then show the same cycle (counter 0, flag 1)
+    at least once. In seeds 1 to 8 it showed at one offset of eight.
+
+    Next the flag is set, and ``RING_RST_N`` with a frame in the first bit time after the
+    release, each soft reset alone and all three together must keep it. A request sent 24 bits
+    behind the write that ends a soft reset, and the first request after ``RING_RST_N``, read it
+    at 1. ``RST_N`` in random state (random delay or ``OUT_SHIFT``, threshold, soft reset bits,
+    the flag set and one counter at 1) must clear it, once at a random point of a ``CLK``
+    frame and once while a burst still runs. The first request after the release reads it at
+    0, with the counters at 0.
+
+    Last, a port at eight words a frame overruns at every pop for 65,600 frames, until its
+    counter stops at 0xFFFF. A write to another port's ``OVERRUNS`` clears the flag and leaves
+    the 0xFFFF, and one more overrun of the port must set the flag again while its counter stays
+    at 0xFFFF.
+
 ``threshold``
     ``GROUP_THRESHOLD`` must read 0 after power-up, read back random values, read 0x007FFFFF after
     a write of all ones and 0 after a write of bits 31:23 alone, and keep its value through writes
@@ -421,7 +472,17 @@
   register is read back.
 - The frame in which a delay, ``OUT_SHIFT``, ``run`` or a soft reset takes effect is checked
   only within the window from its request to its reply plus 60 ``CLK`` cycles.
-- A counter cleared in the cycle in which it counts (the clear wins) is not aimed at.
+- A counter cleared in the cycle in which it counts (the clear wins) is aimed at only in the
+  lost_crossing sweep, for the ``OVERRUNS`` counter of one port per seed. An overrun in the
+  cycle of a write to another port's ``OVERRUNS`` register, which must also set the flag, is
+  not aimed at.
+- No port runs faster than eight words a frame. At nine, a FIFO that one pop leaves at 8 words
+  holds 16 at the next, which its 5-bit pointer distance reads as -16, so the overrun is taken
+  as an underrun and the FIFO's own assertion fails. This happened in a trial build of the
+  lost_crossing run, seed 2.
+- The lost_crossing sweep picks ring edges by their phase against the frame and needs a ``CLK``
+  period at which the ring edges move in small steps against it, as at 8.3167 ns. Where no
+  ring edge fits it fails with ``no ring edge puts a stop bit into CLK cycle``.
 - After ``RST_N`` no crossing is checked before ``run`` is set again over the ring, so the words
   of the first microseconds after the release are checked only as idle words.
 - ``ALIGNED_TAGS`` can tell offsets apart only within four frames. After the overrun in the drift
diff -ruN a/tb/tcc_tb.sv b/tb/tcc_tb.sv
--- a/tb/tcc_tb.sv
+++ b/tb/tcc_tb.sv
@@ -156,10 +156,10 @@
     end
   end
 
-  // Global watchdog in simulated time; the longest run needs about 2.7 ms
+  // Global watchdog in simulated time; the longest run needs about 6.0 ms
   initial begin
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
-      watchdog_ns = 8.0e6;
+      watchdog_ns = 12.0e6;
     #1.0;
     #(watchdog_ns);
     fail("watchdog: the run did not finish");
@@ -1059,7 +1059,7 @@
     $display("FIGURE cycles_per_result %0.3f", per_result);
     for (int index = 0; index < 10; index++)
       batch_add(ADDR_PARITY_ERRORS + 11'(index), 32'h0, 32'hFFFF);
-    batch_add(ADDR_STATUS, 32'h1C01, 32'h1C0D);
+    batch_add(ADDR_STATUS, 32'h1C01, 32'h3C0D);
     batch_check("counters and STATUS after a clean stream");
   endtask
 
@@ -1263,7 +1263,7 @@
     if (kind == 3)
       for (int port = 1; port < 3; port++)
         batch_add(ADDR_PARITY_ERRORS + 11'((trial + port) % 3), 32'h1, 32'hFFFF);
-    batch_add(ADDR_STATUS, 32'h1C00, 32'h1FFD);
+    batch_add(ADDR_STATUS, 32'h1C00, 32'h3FFD);
     pick = trial % 12;
     case (pick)
       0: rotating = 32'(ADDR_CONTROL);
@@ -1529,7 +1529,7 @@
       batch_add(ADDR_DELAY_A + 11'(port), 32'h0, 32'hFFFF_FFFF);
     batch_add(ADDR_OUT_SHIFT, 32'h0, 32'hFFFF_FFFF);
     batch_add(ADDR_GROUP_THRESHOLD, 32'h0, 32'hFFFF_FFFF);
-    batch_add(ADDR_STATUS, 32'h1C00, 32'h1FFF);
+    batch_add(ADDR_STATUS, 32'h1C00, 32'h3FFF);
     for (int memory = 0; memory < 6; memory++)
       batch_add(ADDR_BIST_ADDR + 11'(memory), 32'h0, 32'hFFFF_FFFF);
     batch_add(ADDR_ALIGNED_TAGS, 32'h0, 32'hFFFF_FFFF);
@@ -1561,7 +1561,7 @@
       logic [31:0] previous;
       reg_read(11'(read_only[index]), previous);
       reg_write(11'(read_only[index]), ~previous);
-      reg_expect(11'(read_only[index]), previous, (read_only[index] == 32'h606) ? 32'h1FFD : 32'hFFFF_FFFF,
+      reg_expect(11'(read_only[index]), previous, (read_only[index] == 32'h606) ? 32'h3FFD : 32'hFFFF_FFFF,
                  "read-only register after a write");
     end
 
@@ -1990,12 +1990,13 @@
     repeat (70) @(posedge RING_CLK);
     note("RST_N released in test mode, first word sent with bad parity");
 
-    // each port took that word: three words a frame arrive, so pops never underrun
+    // each port took that word: three words a frame arrive, so pops never underrun, and the
+    // overruns set the lost-crossing flag
     for (int port = 0; port < 3; port++) begin
       batch_add(ADDR_PARITY_ERRORS + 11'(port), 32'h1, 32'hFFFF_FFFF);
       batch_add(ADDR_UNDERRUNS + 11'(port), 32'h0, 32'hFFFF_FFFF);
     end
-    batch_add(ADDR_STATUS, 32'h1C00, 32'h1FFF);
+    batch_add(ADDR_STATUS, 32'h3C00, 32'h3FFF);
     batch_check("counters in test mode");
     for (int port = 0; port < 3; port++) begin
       reg_read(ADDR_OVERRUNS + 11'(port), value);
@@ -2311,6 +2312,8 @@
       wait_frames(2);
     wait_frames(20);
     reg_expect(ADDR_OVERRUNS + 11'd2, 32'h1, 32'hFFFF, "overruns of port C after 8 port periods earlier");
+    reg_expect(ADDR_STATUS, 32'h1 << STATUS_LOST_CROSSING, 32'h1 << STATUS_LOST_CROSSING,
+               "lost-crossing flag after the overrun of port C");
     scoreboard.resync($realtime, $realtime + 20.0 * port_period);
     for (int guard = 0; scoreboard.mode != CHECK_RUNNING; guard++) begin
       wait_frames(20);
@@ -2900,6 +2903,334 @@
     note("written while the memory BIST ran");
   endtask
 
+  // Lost-crossing flag
+
+  function automatic real port_next_rise(int port);
+    case (port)
+      0: return u_port_a.next_rise;
+      1: return u_port_b.next_rise;
+      default: return u_port_c.next_rise;
+    endcase
+  endfunction
+
+  task automatic set_port_period(int port, real value);
+    case (port)
+      0: u_port_a.period = value;
+      1: u_port_b.period = value;
+      default: u_port_c.period = value;
+    endcase
+  endtask
+
+  task automatic wait_until_time(real time_ns);
+    if (time_ns > $realtime)
+      #(time_ns - $realtime);
+  endtask
+
+  // First rising edge of a port at or after a time, on the grid of its normal period
+  function automatic real port_rise_after(int port, real time_ns);
+    real next;
+    next = port_next_rise(port);
+    if (time_ns <= next)
+      return next;
+    return next + $ceil((time_ns - next) / port_period - 1.0e-6) * port_period;
+  endfunction
+
+  // Add extra words on one port: twice the rate for 2 * extra edges from a rising edge, after
+  // which the port is back on its grid
+  task automatic port_burst(int port, real first_rise, int extra);
+    wait_until_time(first_rise - 0.5 * port_period);
+    set_port_period(port, port_period / 2.0);
+    wait_until_time(first_rise + (extra - 0.25) * port_period);
+    set_port_period(port, port_period);
+  endtask
+
+  // Give a port exactly one overrun
+  // The soft reset brings its FIFO back to the level of a start, so that ten extra words overrun
+  // it once and leave it well below 8.
+  task automatic single_overrun(int port);
+    reg_write(ADDR_PORT_RESET, 32'(1 << port));
+    reg_write(ADDR_PORT_RESET, 32'h0);
+    wait_frames(20);
+    port_burst(port, port_rise_after(port, $realtime + 2.0 * port_period), 10);
+    wait_frames(20);
+  endtask
+
+  task automatic overruns_expect(int counts [3], bit flag, string name);
+    for (int port = 0; port < 3; port++)
+      batch_add(ADDR_OVERRUNS + 11'(port), 32'(counts[port]), 32'hFFFF_FFFF);
+    batch_add(ADDR_STATUS, 32'(flag) << STATUS_LOST_CROSSING, 32'h1 << STATUS_LOST_CROSSING);
+    batch_check(name);
+  endtask
+
+  task automatic flag_expect(bit flag, string name);
+    reg_expect(ADDR_STATUS, 32'(flag) << STATUS_LOST_CROSSING, 32'h1 << STATUS_LOST_CROSSING,
+               $sformatf("lost-crossing flag %s", name));
+  endtask
+
+  // Class of a counter and flag pair: the offset sign of the one overrun that gives it, 99 for none
+  function automatic int outcome_class(logic [15:0] count, bit flag);
+    for (int offset = -1; offset <= 1; offset++) begin
+      logic [15:0] expected_count;
+      bit expected_flag;
+      overrun_write_outcome(offset, expected_count, expected_flag);
+      if (count == expected_count && flag == expected_flag)
+        return offset;
+    end
+    return 99;
+  endfunction
+
+  // One overrun of a port against a write of its OVERRUNS register, `offset` CLK periods apart
+  // The stop bit of the write is sampled at a quarter cycle into CLK cycle (3 * frames - offset)
+  // of an output frame, chosen among the ring edges, which move 100 ns modulo a frame against it
+  // (0.2 ns at the default period).
+  // The burst starts at the port's edge in the frame `frames` later. The offset of the write
+  // against the overrun thus moves by exactly one CLK period a step, plus a constant of the chip.
+  task automatic crossing_trial(int port, int offset, output logic [15:0] count, output bit flag,
+                                output int class_found);
+    int frames;
+    int cycle;
+    int chosen;
+    int stop_frame;
+    int last;
+    real frame_period;
+    real frame_edge;
+    real ring_edge;
+    real stop_time;
+    real phase;
+    real burst_first;
+    logic [31:0] value;
+    frames = (offset >= 0) ? (offset + 2) / 3 : -((-offset) / 3);
+    cycle = 3 * frames - offset;
+    frame_period = 3.0 * clock_period;
+    reg_write(ADDR_PORT_RESET, 32'(1 << port));
+    reg_write(ADDR_PORT_RESET, 32'h0);
+    wait_frames(20);
+    ring_drain();
+
+    // pick the ring edge
+    @(posedge OUT_CLK);
+    frame_edge = $realtime;
+    @(posedge RING_CLK);
+    ring_edge = $realtime;
+    chosen = -1;
+    for (int index = 1; index < 200 && chosen < 0; index++) begin
+      stop_time = ring_edge + (index + 54) * ring_period;
+      phase = (stop_time - frame_edge) / clock_period;
+      phase = phase - 3.0 * $floor(phase / 3.0);
+      if (phase > cycle + 0.15 && phase < cycle + 0.35)
+        chosen = index;
+    end
+    if (chosen < 0)
+      fail($sformatf("no ring edge puts a stop bit into CLK cycle %0d of a frame", cycle));
+    stop_time = ring_edge + (chosen + 54) * ring_period;
+    stop_frame = int'($floor((stop_time - frame_edge) / frame_period));
+    burst_first = port_rise_after(port, frame_edge + (stop_frame + frames) * frame_period);
+
+    // send the write one ring edge after the chosen one and run the burst beside it
+    wait_until_time(ring_edge + chosen * ring_period + 10.0);
+    last = u_ring_driver.last_bit_cycle;
+    fork
+      begin
+        int id;
+        ring_post(ring_request(1'b1, 4'd0, ADDR_OVERRUNS + 11'(port), 32'h0), id);
+      end
+      port_burst(port, burst_first, 10);
+    join_none
+    while (u_ring_driver.last_bit_cycle == last)
+      @(u_ring_driver.last_bit_cycle);
+    @(posedge RING_CLK);
+    if ($realtime - stop_time > 0.01 || stop_time - $realtime > 0.01)
+      fail($sformatf("stop bit sampled at %0.3f ns, planned for %0.3f ns", $realtime, stop_time));
+    ring_drain();
+    wait_until_time(burst_first + 12.0 * port_period);
+    wait_frames(20);
+
+    reg_read(ADDR_OVERRUNS + 11'(port), value);
+    count = value[15:0];
+    reg_read(ADDR_STATUS, value);
+    flag = value[STATUS_LOST_CROSSING];
+    class_found = outcome_class(count, flag);
+    note($sformatf("offset %0d (frame %0d, cycle %0d, burst %0.2f CLK periods after the stop bit): OVERRUNS %0d, flag %0b",
+                   offset, frames, cycle, (burst_first - stop_time) / clock_period, count, flag));
+    if (class_found == 99)
+      fail($sformatf("offset %0d: OVERRUNS reads %0d with the lost-crossing flag %0b, which no overrun before, in or after the clearing write gives",
+                     offset, count, flag));
+  endtask
+
+  // Flag set, cleared, kept and reset, from the pins
+  task automatic test_lost_crossing();
+    int counts [3];
+    int sweep_port;
+    int low;
+    int high;
+    int previous;
+    int same_cycle;
+    int saturated;
+    int other;
+    logic [15:0] count;
+    bit flag;
+    int class_found;
+    logic [31:0] value;
+    power_up();
+    for (int port = 0; port < 3; port++)
+      counts[port] = 0;
+
+    // launch early in each half, for bursts at twice the port rate
+    u_port_a.launch_delay = 1.0;
+    u_port_b.launch_delay = 1.0;
+    u_port_c.launch_delay = 1.0;
+
+    // check the identity and reset values
+    reg_expect(ADDR_ID, {ID_CODE, 8'(NUM_GROUPS)}, 32'hFFFF_FFFF, "ID");
+    overruns_expect(counts, 0, "overruns and flag after power-up");
+
+    // overrun each port alone, then clear the flag by each OVERRUNS register
+    for (int port = 0; port < 3; port++) begin
+      other = (port + 1) % 3;
+      single_overrun(port);
+      counts[port] = 1;
+      overruns_expect(counts, 1, $sformatf("one overrun of port %0d", port));
+      reg_write(ADDR_UNDERRUNS + 11'd2, 32'h0);
+      reg_write(ADDR_TAG_MISMATCHES, 32'h0);
+      reg_write(ADDR_PARITY_ERRORS + 11'(port), 32'h0);
+      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+      overruns_expect(counts, 1, $sformatf("flag after writes to UNDERRUNS_C, TAG_MISMATCHES, PARITY_ERRORS and STATUS, port %0d", port));
+      reg_write(ADDR_OVERRUNS + 11'(other), $urandom);
+      overruns_expect(counts, 0, $sformatf("flag after a write to OVERRUNS of port %0d, overrun on port %0d", other, port));
+      reg_write(ADDR_OVERRUNS + 11'(port), $urandom);
+      counts[port] = 0;
+      overruns_expect(counts, 0, $sformatf("port %0d after its own OVERRUNS write", port));
+      note($sformatf("port %0d alone set the flag, OVERRUNS of port %0d cleared it", port, other));
+    end
+
+    // Sweep an overrun across the clearing write of its own counter. An overrun before the
+    // write cycle leaves the counter at 0 and the flag clear, one in that cycle the counter at 0
+    // and the flag set, and one after it the counter at 1 and the flag set, so each offset must
+    // give one of these and they must come in that order. Whole frames find where the counter
+    // starts to read 1, then single CLK periods around it must show the same cycle once.
+    sweep_port = $urandom_range(0, 2);
+    low = -96;
+    high = 60;
+    crossing_trial(sweep_port, low, count, flag, class_found);
+    if (class_found != -1)
+      fail($sformatf("sweep window starts too late: overrun at offset %0d not before the write", low));
+    crossing_trial(sweep_port, high, count, flag, class_found);
+    if (class_found != 1)
+      fail($sformatf("sweep window ends too early: overrun at offset %0d not after the write", high));
+    while (high - low > 3) begin
+      int middle;
+      middle = low + 3 * ((high - low) / 6);
+      crossing_trial(sweep_port, middle, count, flag, class_found);
+      if (class_found == 1)
+        high = middle;
+      else
+        low = middle;
+    end
+    previous = -1;
+    same_cycle = 0;
+    for (int offset = low - 2; offset <= high + 2; offset++) begin
+      crossing_trial(sweep_port, offset, count, flag, class_found);
+      if (class_found < previous)
+        fail($sformatf("offset %0d gives an overrun %s the write after an offset that gave it later",
+                       offset, class_found < 0 ? "before" : "in the cycle of"));
+      previous = class_found;
+      if (class_found == 0)
+        same_cycle++;
+    end
+    if (same_cycle == 0)
+      fail($sformatf("no offset from %0d to %0d gave the overrun in the cycle of the write (counter 0, flag 1)",
+                     low - 2, high + 2));
+    note($sformatf("port %0d: overrun in the cycle of the write at %0d of %0d offsets", sweep_port, same_cycle,
+                   high - low + 5));
+
+    // keep the flag through RING_RST_N and each soft reset, up to the first request after them
+    single_overrun($urandom_range(0, 2));
+    flag_expect(1, "before RING_RST_N");
+    ring_reset_pulse();
+    ignored_frame_after_release(ADDR_OVERRUNS + 11'($urandom_range(0, 2)), 32'h0, 0);
+    repeat (70) @(posedge RING_CLK);
+    flag_expect(1, "in the first request after RING_RST_N");
+    for (int pass = 0; pass < 4; pass++) begin
+      logic [2:0] mask;
+      int ids [2];
+      ring_frame_t reply;
+      mask = (pass < 3) ? 3'(1 << pass) : 3'b111;
+      reg_write(ADDR_PORT_RESET, 32'(mask));
+      flag_expect(1, $sformatf("during the soft reset of ports %03b", mask));
+      ring_post(ring_request(1'b1, 4'd0, ADDR_PORT_RESET, 32'h0), ids[0]);
+      ring_post(ring_request(1'b0, 4'd0, ADDR_STATUS, 32'h0), ids[1]);
+      ring_wait_result(ids[0], reply);
+      if (reply[49])
+        fail("write ending a soft reset refused");
+      ring_wait_result(ids[1], reply);
+      if (reply[49] || !reply[2 + STATUS_LOST_CROSSING])
+        fail($sformatf("lost-crossing flag in the request right after the soft reset of ports %03b: %s", mask,
+                       ring_string(reply)));
+    end
+    note("flag kept through RING_RST_N and each soft reset");
+
+    // clear it by RST_N from a random state, once with the overrun burst still running
+    for (int trial = 0; trial < 2; trial++) begin
+      int port;
+      port = $urandom_range(0, 2);
+      random_registers(trial);
+      set_threshold(23'($urandom_range(1, 23'h7F_FFFF)));
+      single_overrun(port);
+      flag_expect(1, "before RST_N");
+      reg_write(ADDR_PORT_RESET, 32'($urandom_range(0, 7)));
+      if (trial == 1) begin
+        real first;
+        first = port_rise_after(port, $realtime + 2.0 * port_period);
+        fork
+          port_burst(port, first, 10);
+        join_none
+        wait_until_time(first + 4.0 * port_period);
+        #($urandom_range(0, 6000) * port_period / 1000.0);
+      end else begin
+        #($urandom_range(0, 3000) * clock_period / 1000.0);
+      end
+      RST_N = 1'b0;
+      scoreboard.chip_reset();
+      #(200.0);
+      RST_N = 1'b1;
+      scoreboard.expect_idle();
+      ring_posts_settle();
+      ring_abandon();
+      ignored_frame_after_release(ADDR_OVERRUNS, 32'h0, 0);
+      repeat (70) @(posedge RING_CLK);
+      flag_expect(0, "in the first request after RST_N");
+      for (int index = 0; index < 3; index++)
+        counts[index] = 0;
+      overruns_expect(counts, 0, "overruns and flag after RST_N");
+      reg_expect(ADDR_ID, {ID_CODE, 8'(NUM_GROUPS)}, 32'hFFFF_FFFF, "ID after RST_N");
+      scoreboard.config_now.delay = '{0, 0, 0};
+      scoreboard.config_now.out_shift = 0;
+      scoreboard.config_now.threshold = 0;
+      note($sformatf("RST_N cleared the flag%s", trial == 1 ? " with an overrun burst running" : ""));
+    end
+
+    // saturate a counter: a port at eight words a frame overruns at every pop
+    // Eight is also the fastest rate at which the FIFO's pointer distance stays in range, because
+    // a FIFO that one pop leaves at 8 words then holds 15 at the next. At nine words a frame
+    // the 5-bit distance wrapped to -16 in a trial.
+    saturated = $urandom_range(0, 2);
+    other = (saturated + 1 + $urandom_range(0, 1)) % 3;
+    set_port_period(saturated, port_period / 8.0);
+    repeat (65600) @(posedge OUT_CLK);
+    set_port_period(saturated, port_period);
+    wait_frames(20);
+    counts[saturated] = 16'hFFFF;
+    overruns_expect(counts, 1, $sformatf("port %0d at the counter limit", saturated));
+    reg_write(ADDR_OVERRUNS + 11'(other), 32'h0);
+    overruns_expect(counts, 0, $sformatf("flag cleared by OVERRUNS of port %0d, port %0d at the limit", other, saturated));
+    single_overrun(saturated);
+    overruns_expect(counts, 1, $sformatf("one more overrun of port %0d at the limit", saturated));
+    reg_write(ADDR_OVERRUNS + 11'(saturated), 32'h0);
+    counts[saturated] = 0;
+    overruns_expect(counts, 0, "after the clear of the counter at the limit");
+    note($sformatf("port %0d set the flag again with its counter at 0xFFFF", saturated));
+  endtask
+
   // Test selection
   initial begin
     #(0.5);
@@ -2918,6 +3249,11 @@
       "ranking": test_ranking();
       "test_mode": test_test_mode();
       "threshold": test_threshold();
+      "lost_crossing": test_lost_crossing();
+      "registers": begin
+        test_threshold();
+        test_lost_crossing();
+      end
       "smoke": test_smoke();
       default: fail({"unknown test ", test_name});
     endcase
