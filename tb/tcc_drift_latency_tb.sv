// Port drift latency testbench

`timescale 1ns / 1ps

module tcc_drift_latency_tb;

  import tcc_model_pkg::*;
  import tcc_tb_pkg::*;

  // Pins
  logic CLK;
  logic RST_N;
  logic RING_RST_N;
  logic RING_CLK;
  logic TEST_MODE;
  logic SCAN_EN;
  logic BIST_MODE;
  wire RING_DIN;
  wire A_CLK;
  wire B_CLK;
  wire C_CLK;
  wire [12:0] A_DATA;
  wire [12:0] B_DATA;
  wire [12:0] C_DATA;
  wire RING_DOUT;
  wire OUT_CLK;
  wire [15:0] OUT_DATA;

  tcc_chip dut (
    .CLK(CLK),
    .RST_N(RST_N),
    .RING_RST_N(RING_RST_N),
    .A_CLK(A_CLK),
    .B_CLK(B_CLK),
    .C_CLK(C_CLK),
    .A_DATA(A_DATA),
    .B_DATA(B_DATA),
    .C_DATA(C_DATA),
    .RING_CLK(RING_CLK),
    .RING_DIN(RING_DIN),
    .RING_DOUT(RING_DOUT),
    .OUT_CLK(OUT_CLK),
    .OUT_DATA(OUT_DATA),
    .TEST_MODE(TEST_MODE),
    .SCAN_EN(SCAN_EN),
    .BIST_MODE(BIST_MODE)
  );

  // Ports, output receiver, and a ring that ends at RING_DOUT
  tcc_port_driver u_port_a (.port_clock(A_CLK), .port_data(A_DATA));
  tcc_port_driver u_port_b (.port_clock(B_CLK), .port_data(B_DATA));
  tcc_port_driver u_port_c (.port_clock(C_CLK), .port_data(C_DATA));

  tcc_output_monitor u_output (.reset_n(RST_N), .out_clock(OUT_CLK), .out_data(OUT_DATA));

  tcc_ring_driver u_ring_driver (.ring_clock(RING_CLK), .line(RING_DIN));
  tcc_ring_monitor u_ring_pin (.ring_clock(RING_CLK), .line(RING_DOUT));

  tcc_pin_assertions u_assertions (
    .clock(CLK),
    .reset_n(RST_N),
    .ring_reset_n(RING_RST_N),
    .test_mode(TEST_MODE),
    .out_clock(OUT_CLK),
    .out_data(OUT_DATA),
    .ring_out(RING_DOUT)
  );

  // Run settings
  string test_name;
  int seed;
  real clock_period;
  real port_period;
  real watchdog_ns;
  real drift_ns;
  real beyond_ns;
  real step_ns;
  real rate_ns;
  int hold_frames;
  int scan_steps;
  int refine_rounds;
  int codes;
  string port_sets;

  localparam real RING_PERIOD = 100.0;

  // A port latency may differ from the one expected by the rounding of the edges to 1 ps
  localparam real TOLERANCE_NS = 0.005;

  // Clocks on absolute times, so that rounding never accumulates
  initial begin
    CLK = 1'b0;
    RING_CLK = 1'b0;
    test_name = "drift";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 8.3167;
    void'($urandom(seed));
    port_period = 3.0 * clock_period;
    fork
      begin
        real start;
        start = 2.0 + $urandom_range(0, 999) * clock_period / 1000.0;
        #(start);
        for (longint edge_index = 0; ; edge_index++) begin
          CLK = ~CLK;
          #(start + (edge_index + 1) * clock_period / 2.0 - $realtime);
        end
      end
      begin
        real start;
        start = 3.0 + $urandom_range(0, 999) * RING_PERIOD / 1000.0;
        #(start);
        for (longint edge_index = 0; ; edge_index++) begin
          RING_CLK = ~RING_CLK;
          #(start + (edge_index + 1) * RING_PERIOD / 2.0 - $realtime);
        end
      end
    join_none
  end

  // Progress and failure

  function automatic void note(string message);
    $display("[%0.1f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  task automatic fail(string message);
    $error("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
    $finish;
  endtask

  port_log logs [3];
  table_set tables;
  output_checker scoreboard;

  task automatic check_failures();
    if (scoreboard != null && scoreboard.failed)
      fail({"output: ", scoreboard.failure});
    if (u_output.failed)
      fail({"output pins: ", u_output.failure});
    if (u_ring_pin.failed)
      fail({"RING_DOUT: ", u_ring_pin.failure});
  endtask

  initial begin
    #1000.0;
    forever begin
      #1000.0;
      check_failures();
    end
  end

  // Watchdog in simulated time, about three times a run
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 6.0e6;
    #1.0;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
  end

  // Ring transactions

  // Requests sent back to back, 24 idle bits apart, and the chip's replies taken at RING_DOUT
  localparam int RING_BATCH = 12;

  ring_frame_t requests [RING_BATCH];
  ring_frame_t replies [RING_BATCH];
  int sample_cycles [RING_BATCH];
  int sent;

  task automatic send_requests(int count);
    for (int index = 0; index < count; index++) begin
      int sample_cycle;
      u_ring_driver.send(requests[index], FRAME_BITS, 24, sample_cycle);
      sample_cycles[index] = sample_cycle;
      sent = index + 1;
    end
  endtask

  task automatic ring_exchange(int count);
    sent = 0;
    fork
      send_requests(count);
    join_none
    for (int index = 0; index < count; index++) begin
      ring_seen_t seen;
      ring_fields_t fields;
      int guard;
      guard = 0;
      while (u_ring_pin.frames.size() == 0) begin
        @(posedge RING_CLK);
        guard++;
        if (guard > 300)
          fail($sformatf("no reply to %s", ring_string(requests[index])));
      end
      seen = u_ring_pin.frames.pop_front();
      fields = ring_parse(seen.frame);
      if (index >= sent)
        fail($sformatf("reply %s came before its request was sent", ring_string(seen.frame)));
      if (!fields.start || !fields.reply || !fields.stop || fields.hop != 0 || !ring_parity_ok(seen.frame)
          || fields.write != requests[index][50] || fields.address != requests[index][44:34])
        fail($sformatf("bad reply %s to %s", ring_string(seen.frame), ring_string(requests[index])));
      if (seen.start_cycle < sample_cycles[index] || seen.start_cycle - sample_cycles[index] > 16)
        fail($sformatf("reply began %0d ring cycles after the stop bit it answers",
                       seen.start_cycle - sample_cycles[index]));
      replies[index] = seen.frame;
    end
    if (u_ring_driver.busy || u_ring_pin.frames.size() != 0)
      fail("the ring carried more frames than requests");
  endtask

  task automatic reg_write(logic [10:0] address, logic [31:0] data);
    requests[0] = ring_request(1'b1, 4'd0, address, data);
    ring_exchange(1);
    if (replies[0][49] || replies[0][33:2] != data)
      fail($sformatf("write of 0x%08h to 0x%03h answered %s", data, address, ring_string(replies[0])));
  endtask

  task automatic reg_read(logic [10:0] address, output logic [31:0] value);
    requests[0] = ring_request(1'b0, 4'd0, address, 32'h0);
    ring_exchange(1);
    if (replies[0][49])
      fail($sformatf("read of 0x%03h refused: %s", address, ring_string(replies[0])));
    value = replies[0][33:2];
  endtask

  // Ten counters and STATUS: nothing counted, running, every pop schedule started, no lost crossing
  task automatic counters_expect(string when);
    for (int index = 0; index < 10; index++)
      requests[index] = ring_request(1'b0, 4'd0, ADDR_PARITY_ERRORS + 11'(index), 32'h0);
    requests[10] = ring_request(1'b0, 4'd0, ADDR_STATUS, 32'h0);
    ring_exchange(11);
    for (int index = 0; index < 11; index++)
      if (replies[index][49])
        fail($sformatf("read refused %s: %s", when, ring_string(replies[index])));
    for (int index = 0; index < 10; index++)
      if (replies[index][17:2] != 16'h0)
        fail($sformatf("counter 0x%03h reads %0d %s", ADDR_PARITY_ERRORS + 11'(index),
                       replies[index][17:2], when));
    if ((replies[10][33:2] & 32'h3C0D) != 32'h1C01)
      fail($sformatf("STATUS reads 0x%08h %s, expected 0x00001C01 under mask 0x00003C0D",
                     replies[10][33:2], when));
  endtask

  // Datapath configuration through the scoreboard

  task automatic wait_change_settled();
    int guard;
    guard = 0;
    while (scoreboard.pending && scoreboard.mode == CHECK_RUNNING) begin
      @(posedge CLK);
      guard++;
      if (guard > 20000)
        fail("a register change never settled in the output");
    end
  endtask

  task automatic config_write(logic [10:0] address, logic [31:0] data, datapath_config_t step);
    wait_change_settled();
    scoreboard.change_begin(step, 0);
    reg_write(address, data);
    scoreboard.change_end($realtime);
    wait_change_settled();
  endtask

  // Wait for a number of output frames
  task automatic wait_frames(int frames);
    repeat (3 * frames) @(posedge CLK);
  endtask

  task automatic run_start();
    int guard;
    scoreboard.run_requested($realtime);
    reg_write(ADDR_CONTROL, 32'h1);
    scoreboard.run_confirmed($realtime, 40);
    guard = 0;
    while (scoreboard.mode != CHECK_RUNNING) begin
      #(1000.0);
      check_failures();
      guard++;
      if (guard > 200)
        fail("the datapath output never lined up with the ports after run was set");
    end
  endtask

  // Delays that line up the ports, computed from ALIGNED_TAGS as a controller would
  task automatic align_from_tags();
    logic [31:0] value;
    int tag [3];
    int difference [3];
    int lowest;
    int smallest;
    int target [3];
    datapath_config_t step;
    reg_read(ADDR_ALIGNED_TAGS, value);
    step = scoreboard.config_now;
    for (int port = 0; port < 3; port++) begin
      tag[port] = int'(value[4 * port +: 3]);
      if (!value[4 * port + 3])
        fail($sformatf("ALIGNED_TAGS 0x%03h shows port %0d absent", value[11:0], port));
    end
    lowest = 99;
    for (int port = 0; port < 3; port++) begin
      difference[port] = ((tag[port] - tag[0] + 4) & 7) - 4;
      if (difference[port] < lowest)
        lowest = difference[port];
    end
    smallest = 999;
    for (int port = 0; port < 3; port++) begin
      target[port] = step.delay[port] + difference[port] - lowest;
      if (target[port] < smallest)
        smallest = target[port];
    end
    for (int port = 0; port < 3; port++) begin
      target[port] = target[port] - smallest;
      if (target[port] == step.delay[port])
        continue;
      step.delay[port] = target[port];
      config_write(ADDR_DELAY_A + 11'(port), 32'(target[port]), step);
    end
    note($sformatf("delays %0d %0d %0d from ALIGNED_TAGS 0x%03h", target[0], target[1], target[2],
                   value[11:0]));
    for (int port = 1; port < 3; port++)
      if (scoreboard.offset[port] + target[port] != scoreboard.offset[0] + target[0])
        fail($sformatf("delays from ALIGNED_TAGS leave the crossings apart (offsets %0d %0d %0d)",
                       scoreboard.offset[0], scoreboard.offset[1], scoreboard.offset[2]));
  endtask

  // Tables

  logic [6:0] code_sets [3][3][128];
  int code_set_count [3][3];

  // With few codes each port gets groups of its own, so that every port shows in the output and
  // its crossing offset can be found
  function automatic logic [31:0] own_group_entry(int port, int index);
    logic [31:0] entry;
    entry = $urandom;
    entry[18:0] = (index % 2 == 0) ? 19'($urandom_range(1 << 17, (1 << 18) - 1))
                                   : 19'($urandom_range(1, 1 << 13));
    entry[22:19] = 4'(port + 3 * $urandom_range(0, 1));
    return entry;
  endfunction

  // Load the words that `count` random nonzero codes per cell read, and send only those codes
  task automatic load_tables(int count);
    int pending_count;
    int written;
    tables.clear_written();
    for (int port = 0; port < 3; port++)
      for (int cell_index = 0; cell_index < 3; cell_index++) begin
        bit used [128];
        for (int code = 0; code < 128; code++)
          used[code] = 0;
        code_set_count[port][cell_index] = 0;
        while (code_set_count[port][cell_index] < count) begin
          int code;
          code = $urandom_range(1, 127);
          if (used[code])
            continue;
          used[code] = 1;
          code_sets[port][cell_index][code_set_count[port][cell_index]] = 7'(code);
          code_set_count[port][cell_index]++;
        end
      end
    pending_count = 0;
    written = 0;
    for (int port = 0; port < 3; port++)
      for (int cell_index = 0; cell_index < 3; cell_index++)
        for (int index = 0; index < count; index++) begin
          int address;
          logic [31:0] entry;
          address = table_address(cell_index, code_sets[port][cell_index][index]);
          entry = own_group_entry(port, index);
          requests[pending_count] = ring_request(1'b1, 4'd0, 11'(512 * port + address), entry);
          pending_count++;
          tables.write(port, address, entry);
          written++;
          if (pending_count == RING_BATCH || written == 9 * count) begin
            ring_exchange(pending_count);
            for (int reply = 0; reply < pending_count; reply++)
              if (replies[reply][49] || replies[reply][33:2] != requests[reply][33:2])
                fail($sformatf("table write %s answered %s", ring_string(requests[reply]),
                               ring_string(replies[reply])));
            pending_count = 0;
          end
        end
    for (int cell_index = 0; cell_index < 3; cell_index++) begin
      u_port_a.codes[cell_index] = code_sets[0][cell_index];
      u_port_b.codes[cell_index] = code_sets[1][cell_index];
      u_port_c.codes[cell_index] = code_sets[2][cell_index];
      u_port_a.code_count[cell_index] = code_set_count[0][cell_index];
      u_port_b.code_count[cell_index] = code_set_count[1][cell_index];
      u_port_c.code_count[cell_index] = code_set_count[2][cell_index];
    end
    note($sformatf("tables loaded, %0d words", written));
  endtask

  // Port clocks

  task automatic stop_ports();
    fork
      u_port_a.stop();
      u_port_b.stop();
      u_port_c.stop();
    join
  endtask

  function automatic real port_lateness(int port);
    case (port)
      0: return u_port_a.lateness;
      1: return u_port_b.lateness;
      default: return u_port_c.lateness;
    endcase
  endfunction

  function automatic real port_last_rise(int port);
    case (port)
      0: return u_port_a.last_rise_time;
      1: return u_port_b.last_rise_time;
      default: return u_port_c.last_rise_time;
    endcase
  endfunction

  function automatic int port_crossing(int port);
    case (port)
      0: return u_port_a.current_crossing;
      1: return u_port_b.current_crossing;
      default: return u_port_c.current_crossing;
    endcase
  endfunction

  // Move a port's phase by `step` ns a port period until its lateness reaches `limit`
  task automatic set_drift(int port, real step, real limit);
    case (port)
      0: begin u_port_a.drift_step = step; u_port_a.drift_limit = limit; end
      1: begin u_port_b.drift_step = step; u_port_b.drift_limit = limit; end
      default: begin u_port_c.drift_step = step; u_port_c.drift_limit = limit; end
    endcase
  endtask

  function automatic string port_name(int port);
    return (port == 0) ? "A" : (port == 1) ? "B" : "C";
  endfunction

  function automatic string set_name(int mask);
    string text;
    text = "";
    for (int port = 0; port < 3; port++)
      if (mask[port])
        text = {text, port_name(port)};
    return text;
  endfunction

  // A phase in CLK cycles after an OUT_CLK rising edge, kept 5 ps off every CLK edge so that no
  // result depends on the order of events at one simulated time
  function automatic real frame_phase(real phase);
    real nearest;
    phase = phase - 3.0 * $floor(phase / 3.0);
    nearest = $floor(phase * 2.0 + 0.5) / 2.0;
    if ((phase - nearest) * clock_period < 0.003 && (nearest - phase) * clock_period < 0.003)
      phase = nearest + 0.005 / clock_period;
    return phase - 3.0 * $floor(phase / 3.0);
  endfunction

  // Distance of two phases within a frame, in CLK cycles
  function automatic real phase_distance(real first, real second);
    real distance;
    distance = first - second;
    distance = distance - 3.0 * $floor(distance / 3.0);
    return (distance > 1.5) ? 3.0 - distance : distance;
  endfunction

  // Power-up with both resets and the ports stopped
  task automatic power_up();
    RST_N = 1'b1;
    RING_RST_N = 1'b1;
    TEST_MODE = 1'b0;
    SCAN_EN = 1'b0;
    BIST_MODE = 1'b0;
    #(1.0);
    RST_N = 1'b0;
    RING_RST_N = 1'b0;
    #(300.0 + $urandom_range(0, 1000) / 10.0);
    RING_RST_N = 1'b1;
    #($urandom_range(0, 1000) / 10.0);
    RST_N = 1'b1;
    scoreboard.chip_reset();
    scoreboard.expect_idle();
    u_output.enabled = 1;
    repeat (70) @(posedge RING_CLK);
    note("powered up");
  endtask

  // RST_N with the ports stopped, then each port started at its phase after the first OUT_CLK
  // rising edge, in CLK cycles
  real place_phase [3];

  task automatic reset_at_phases();
    real out_rise;
    stop_ports();
    RST_N = 1'b0;
    scoreboard.chip_reset();
    #(200.0);
    @(posedge CLK);
    #($urandom_range(100, 900) * clock_period / 1000.0);
    RST_N = 1'b1;
    @(posedge OUT_CLK);
    out_rise = $realtime;
    u_port_a.start(out_rise + 2.0 * port_period + place_phase[0] * clock_period);
    u_port_b.start(out_rise + 2.0 * port_period + place_phase[1] * clock_period);
    u_port_c.start(out_rise + 2.0 * port_period + place_phase[2] * clock_period);
    scoreboard.expect_idle();
    repeat (70) @(posedge RING_CLK);
  endtask

  // Each port's latency over `frames` frames, which must not move at a fixed phase
  real measured [3];

  task automatic measure_fixed(int frames, string what);
    scoreboard.clear_statistics();
    wait_frames(frames);
    check_failures();
    if (scoreboard.latency_count < frames - 10)
      fail($sformatf("%0d words measured in %0d frames %s", scoreboard.latency_count, frames, what));
    for (int port = 0; port < 3; port++) begin
      real phase;
      if (scoreboard.port_latency_max[port] - scoreboard.port_latency_min[port] > 0.001)
        fail($sformatf("port %s latency moved from %0.4f to %0.4f cycles %s", port_name(port),
                       scoreboard.port_latency_min[port], scoreboard.port_latency_max[port], what));
      measured[port] = scoreboard.port_latency_max[port];
      // Measure the phase as the latency run does
      phase = (port_last_rise(port) - u_output.last_rise) / clock_period;
      if (phase_distance(phase, place_phase[port]) * clock_period > 0.003)
        fail($sformatf("port %s phase %0.4f where %0.4f was placed", port_name(port), phase,
                       place_phase[port]));
    end
  endtask

  // Worst phase

  real scan_phase [$];
  real scan_latency [$];

  // One RST_N with the three ports at three phases; the phases are unwrapped, measured modulo 3
  task automatic probe(real phases [3]);
    for (int port = 0; port < 3; port++)
      place_phase[port] = frame_phase(phases[port]);
    reset_at_phases();
    run_start();
    measure_fixed(30, "at a fixed phase");
    note($sformatf("phases %0.4f %0.4f %0.4f: latencies %0.4f %0.4f %0.4f cycles", place_phase[0],
                   place_phase[1], place_phase[2], measured[0], measured[1], measured[2]));
  endtask

  // The latency falls by the time that the port edge moves later, and rises by a frame where
  // the pops move to the next frame: the worst phase lies just after that step. A coarse scan
  // finds the step between two phases, and each round of three probes narrows it fourfold.
  real worst_phase;
  real worst_latency;
  real worst_bound;

  task automatic find_worst_phase();
    real phases [3];
    int worst_index;
    real low;
    real high;
    real low_sum;
    real high_sum;

    // Scan the frame, each port on its own third
    for (int step = 0; step < scan_steps; step++) begin
      for (int port = 0; port < 3; port++)
        phases[port] = (step + 0.5) / scan_steps + port;
      probe(phases);
      for (int port = 0; port < 3; port++) begin
        scan_phase.push_back(place_phase[port]);
        scan_latency.push_back(measured[port]);
      end
    end

    // Take the worst phase and the one before it
    // The phase before the first one of the frame is the last one, a frame earlier.
    worst_index = 0;
    foreach (scan_latency[index])
      if (scan_latency[index] > scan_latency[worst_index])
        worst_index = index;
    high = scan_phase[worst_index];
    high_sum = scan_latency[worst_index] + high;
    low = -10.0;
    foreach (scan_phase[index])
      if (scan_phase[index] < high && scan_phase[index] > low) begin
        low = scan_phase[index];
        low_sum = scan_latency[index] + low;
      end
    if (low < -5.0)
      foreach (scan_phase[index])
        if (scan_phase[index] - 3.0 > low) begin
          low = scan_phase[index] - 3.0;
          low_sum = scan_latency[index] + low;
        end
    note($sformatf("scan: worst %0.4f cycles at phase %0.4f, the phase before it %0.4f", high_sum - high,
                   high, low));
    if (low_sum > high_sum - 1.5)
      fail($sformatf("no step of the latency between phases %0.4f and %0.4f (latency plus phase %0.4f and %0.4f)",
                     low, high, low_sum, high_sum));

    for (int round = 0; round < refine_rounds; round++) begin
      real probe_at [3];
      real probe_sum [3];
      real new_low;
      real new_high;
      bit seen_high;

      // Probe three phases inside the interval
      for (int index = 0; index < 3; index++)
        phases[index] = low + (high - low) * (index + 1) / 4.0;
      probe(phases);
      new_low = low;
      new_high = high;
      seen_high = 0;
      for (int index = 0; index < 3; index++) begin
        // Unwrap the probe's phase beside the interval
        probe_at[index] = place_phase[index];
        while (probe_at[index] > high)
          probe_at[index] -= 3.0;
        while (probe_at[index] < low)
          probe_at[index] += 3.0;
        probe_sum[index] = measured[index] + probe_at[index];
        if (probe_sum[index] > high_sum - 1.5) begin
          if (!seen_high)
            new_high = probe_at[index];
          seen_high = 1;
        end else begin
          if (seen_high)
            fail($sformatf("the latency steps more than once between phases %0.4f and %0.4f", low, high));
          new_low = probe_at[index];
        end
      end
      low = new_low;
      high = new_high;
      note($sformatf("round %0d: the step lies between phases %0.5f and %0.5f", round + 1, low, high));
    end

    // Probe the worst phase again with all three ports
    // Every phase after the step has at most this latency plus its distance to the step.
    worst_phase = frame_phase(high);
    probe('{worst_phase, worst_phase, worst_phase});
    worst_latency = measured[0];
    for (int port = 1; port < 3; port++)
      if (measured[port] - measured[0] > 0.001 || measured[0] - measured[port] > 0.001)
        fail($sformatf("ports in phase at %0.5f differ in latency: %0.4f %0.4f %0.4f", worst_phase,
                       measured[0], measured[1], measured[2]));
    if (worst_latency + high - high_sum > 0.002 || high_sum - worst_latency - high > 0.002)
      fail($sformatf("latency %0.4f at phase %0.5f does not repeat the %0.4f found before", worst_latency,
                     high, high_sum - high));
    worst_bound = worst_latency + (high - low) + 0.002 / clock_period;
    note($sformatf("worst port phase %0.5f CLK cycles after the OUT_CLK rising edge: latency %0.4f cycles (%0.2f ns), below %0.4f at any phase",
                   worst_phase, worst_latency, worst_latency * clock_period, worst_bound));
  endtask

  // Drift

  // Per word: each port's latency must equal its latency before the drift plus how much earlier
  // its edge came than on the schedule of the start, because the pop schedule never moves
  bit measuring;
  int nominal_crossing [3];
  real nominal_fall [3];
  real base_latency [3];
  int slips_seen [3];
  real step_port_max [3];
  real step_word_max;
  int step_words;
  real run_port_max;
  real run_word_max;
  real run_drift_max;
  int lost_port;
  int lost_frame;
  int lost_crossing;
  real lost_late;

  function automatic real earliness(int port, int crossing);
    return nominal_fall[port] + (crossing - nominal_crossing[port]) * port_period
           - logs[port].fall_of(crossing);
  endfunction

  task automatic check_word(input output_word_t seen);
    real word_latency;
    word_latency = 1.0e9;
    for (int port = 0; port < 3; port++) begin
      int crossing;
      real latency;
      real expected;
      crossing = seen.number - scoreboard.offset[port] - scoreboard.config_now.delay[port];
      if (scoreboard.words_slip[port] != slips_seen[port]) begin
        slips_seen[port] = scoreboard.words_slip[port];
        if (lost_port < 0) begin
          lost_port = port;
          lost_frame = seen.number;
          lost_crossing = crossing;
          lost_late = -earliness(port, crossing);
        end
        word_latency = -1.0;
        continue;
      end
      if (!logs[port].has(crossing))
        fail($sformatf("frame %0d: port %s crossing %0d is not in the bench log", seen.number,
                       port_name(port), crossing));
      latency = (seen.time_ns - logs[port].fall_of(crossing)
                 - scoreboard.config_now.delay[port] * port_period) / clock_period;
      expected = base_latency[port] + earliness(port, crossing) / clock_period;
      if ((latency - expected) * clock_period > TOLERANCE_NS || (expected - latency) * clock_period > TOLERANCE_NS)
        fail($sformatf("frame %0d: port %s latency %0.4f cycles where %0.4f was expected from its drift of %0.3f ns; the pop schedule moved",
                       seen.number, port_name(port), latency, expected, earliness(port, crossing)));
      if (latency > 24.0)
        fail($sformatf("frame %0d: port %s latency %0.3f cycles is over 24", seen.number, port_name(port),
                       latency));
      if (latency > step_port_max[port])
        step_port_max[port] = latency;
      if (word_latency >= 0.0 && latency < word_latency)
        word_latency = latency;
    end
    if (word_latency >= 0.0) begin
      step_words++;
      if (word_latency > step_word_max)
        step_word_max = word_latency;
    end
  endtask

  initial begin
    measuring = 0;
    forever begin
      @(u_output.word_count);
      if (measuring && scoreboard.mode == CHECK_RUNNING && !scoreboard.pending && !scoreboard.failed)
        check_word(u_output.last_word);
    end
  end

  function automatic void step_clear();
    step_port_max = '{0.0, 0.0, 0.0};
    step_word_max = 0.0;
    step_words = 0;
  endfunction

  // Fail at a lost crossing or an error bit, with the counter that the chip shows
  task automatic check_lost(string when);
    if (lost_port >= 0) begin
      logic [31:0] value;
      reg_read(ADDR_UNDERRUNS + 11'(lost_port), value);
      fail($sformatf("port %s lost crossing %0d (frame %0d) %s, its edge %0.2f ns later than on the schedule of the start; UNDERRUNS_%s reads %0d",
                     port_name(lost_port), lost_crossing, lost_frame, when, lost_late,
                     port_name(lost_port), value[15:0]));
    end
    if (scoreboard.words_error != 0)
      fail($sformatf("%0d words with the error bit %s", scoreboard.words_error, when));
    check_failures();
  endtask

  // Drift the ports of `mask` to `target` ns from the start, earlier for `sign` -1 and later
  // for +1, at `rate_ns` a port period. The driver stops at the first step past its limit, so
  // the limit lies half a step short of the target.
  task automatic drift_to(int mask, real target, int sign);
    int guard;
    bit reached;
    for (int port = 0; port < 3; port++)
      if (mask[port]) begin
        real now;
        now = port_lateness(port) * sign;
        if (target > now)
          set_drift(port, sign * rate_ns, sign * (target - rate_ns / 2.0));
        else
          set_drift(port, -sign * rate_ns, sign * (target + rate_ns / 2.0));
      end
    guard = 0;
    reached = 0;
    while (!reached) begin
      wait_frames(1);
      reached = 1;
      for (int port = 0; port < 3; port++)
        if (mask[port] && (port_lateness(port) * sign - target > rate_ns / 2.0
                           || target - port_lateness(port) * sign > rate_ns / 2.0))
          reached = 0;
      guard++;
      if (guard > 10000)
        fail($sformatf("port drift never reached %0.2f ns", target));
    end
  endtask

  task automatic drift_stage(int mask);
    real targets [$];
    real total;
    real allowance;
    real reached;
    int sign;
    string direction;
    sign = (drift_ns >= 0.0) ? -1 : 1;
    direction = (sign < 0) ? "earlier" : "later";
    allowance = (drift_ns >= 0.0) ? drift_ns : -drift_ns;
    total = allowance + ((drift_ns >= 0.0) ? beyond_ns : 0.0);

    // List the steps up to the allowance and beyond
    begin
      real at;
      at = 0.0;
      while (at < total - 1.0e-6) begin
        real next;
        next = at + step_ns;
        if (at < allowance - 1.0e-6 && next > allowance + 1.0e-6)
          next = allowance;
        if (next > total)
          next = total;
        targets.push_back(next);
        at = next;
      end
    end

    // Take the start's schedule from a crossing before any drift
    for (int port = 0; port < 3; port++) begin
      nominal_crossing[port] = port_crossing(port) - 2;
      nominal_fall[port] = logs[port].fall_of(nominal_crossing[port]);
      if (port_lateness(port) > 0.001 || port_lateness(port) < -0.001)
        fail($sformatf("port %s starts a drift stage %0.3f ns off its start", port_name(port),
                       port_lateness(port)));
      scoreboard.allow_slips(port, mask[port]);
    end
    scoreboard.clear_statistics();
    slips_seen = '{0, 0, 0};
    lost_port = -1;
    note($sformatf("port %s drifting %0.2f ns %s at %0.2f ns a frame, in steps of %0.2f ns",
                   set_name(mask), total, direction, rate_ns, step_ns));
    foreach (targets[index]) begin
      real port_worst;
      step_clear();
      measuring = 1;
      drift_to(mask, targets[index], sign);
      wait_frames(hold_frames);
      reached = 0.0;
      port_worst = 0.0;
      for (int port = 0; port < 3; port++)
        if (mask[port]) begin
          if (port_lateness(port) * sign > reached)
            reached = port_lateness(port) * sign;
          if (step_port_max[port] > port_worst)
            port_worst = step_port_max[port];
        end
      check_lost($sformatf("at %0.2f ns %s", reached, direction));
      if (step_words < hold_frames - 2)
        fail($sformatf("%0d words measured at a drift of %0.2f ns", step_words, reached));
      note($sformatf("%s %0.2f ns %s%s: port latency max %0.4f cycles (%0.2f ns), word %0.4f cycles (%0.2f ns), %0d words",
                     set_name(mask), reached, direction,
                     (targets[index] > allowance - 1.0e-6 && targets[index] < allowance + 1.0e-6) ? " (allowance)"
                     : (index == targets.size() - 1) ? " (end)" : "",
                     port_worst, port_worst * clock_period, step_word_max, step_word_max * clock_period,
                     step_words));
      if (port_worst > run_port_max)
        run_port_max = port_worst;
      if (step_word_max > run_word_max)
        run_word_max = step_word_max;
      if (reached > run_drift_max)
        run_drift_max = reached;
    end

    // Return to the start phase, then read the counters
    step_clear();
    drift_to(mask, 0.0, sign);
    for (int port = 0; port < 3; port++)
      if (mask[port])
        set_drift(port, 0.0, 0.0);
    wait_frames(hold_frames);
    check_lost($sformatf("on the way back from %0.2f ns %s", total, direction));
    counters_expect($sformatf("after port %s drifted %0.2f ns %s", set_name(mask), total, direction));
    check_lost("while the counters were read");
    measuring = 0;
    for (int port = 0; port < 3; port++)
      scoreboard.allow_slips(port, 0);
    note($sformatf("port %s back at its start phase, every crossing in its frame, nothing counted",
                   set_name(mask)));
  endtask

  // Port sets from +ports=A,B,C,ABC: the ports of each set drift together
  int stage_masks [$];

  task automatic parse_port_sets();
    int mask;
    mask = 0;
    for (int index = 0; index <= port_sets.len(); index++) begin
      byte character;
      character = (index < port_sets.len()) ? port_sets[index] : ",";
      case (character)
        "A", "a": mask |= 1;
        "B", "b": mask |= 2;
        "C", "c": mask |= 4;
        ",": begin
          if (mask == 0)
            fail({"empty port set in +ports=", port_sets});
          stage_masks.push_back(mask);
          mask = 0;
        end
        default: fail({"unknown port in +ports=", port_sets});
      endcase
    end
  endtask

  task automatic test_drift();
    power_up();
    load_tables(codes);
    find_worst_phase();

    // Set the chip up afresh at the worst phase, as a controller does after RST_N
    for (int port = 0; port < 3; port++)
      place_phase[port] = worst_phase;
    reset_at_phases();
    load_tables(codes);
    run_start();
    align_from_tags();
    wait_change_settled();
    reg_write(ADDR_TAG_MISMATCHES, 32'h0);
    counters_expect("before the drift");
    measure_fixed(30, "before the drift");
    for (int port = 0; port < 3; port++) begin
      base_latency[port] = measured[port];
      if (measured[port] - worst_latency > 0.001 || worst_latency - measured[port] > 0.001)
        fail($sformatf("port %s latency %0.4f cycles after the set-up, not the %0.4f of the worst phase",
                       port_name(port), measured[port], worst_latency));
    end
    note($sformatf("set up at the worst phase, port latencies %0.4f %0.4f %0.4f cycles", measured[0],
                   measured[1], measured[2]));

    run_port_max = 0.0;
    run_word_max = 0.0;
    run_drift_max = 0.0;
    foreach (stage_masks[index])
      drift_stage(stage_masks[index]);
  endtask

  // Set up the bench objects
  task automatic setup();
    for (int port = 0; port < 3; port++)
      logs[port] = new();
    tables = new();
    scoreboard = new(logs[0], logs[1], logs[2], tables, clock_period);
    u_port_a.log = logs[0];
    u_port_b.log = logs[1];
    u_port_c.log = logs[2];
    u_port_a.period = port_period;
    u_port_b.period = port_period;
    u_port_c.period = port_period;
    u_port_a.launch_delay = 1.0 + $urandom_range(0, 400) / 100.0;
    u_port_b.launch_delay = 1.0 + $urandom_range(0, 400) / 100.0;
    u_port_c.launch_delay = 1.0 + $urandom_range(0, 400) / 100.0;
    u_output.scoreboard = scoreboard;
    u_output.clock_period = clock_period;
    u_output.half_period = 1.5 * clock_period;
  endtask

  // Test selection
  initial begin
    #(0.5);
    if (!$value$plusargs("drift_ns=%f", drift_ns))
      drift_ns = 12.1;
    if (!$value$plusargs("beyond_ns=%f", beyond_ns))
      beyond_ns = 1.0;
    if (!$value$plusargs("step_ns=%f", step_ns))
      step_ns = 0.5;
    if (!$value$plusargs("rate_ns=%f", rate_ns))
      rate_ns = 0.1;
    if (!$value$plusargs("hold_frames=%d", hold_frames))
      hold_frames = 12;
    if (!$value$plusargs("scan_steps=%d", scan_steps))
      scan_steps = 8;
    if (!$value$plusargs("refine=%d", refine_rounds))
      refine_rounds = 4;
    if (!$value$plusargs("codes=%d", codes))
      codes = 2;
    if (!$value$plusargs("ports=%s", port_sets))
      port_sets = "A,B,C,ABC";
    parse_port_sets();
    if (step_ns <= 0.0 || rate_ns <= 0.0 || hold_frames < 10 || scan_steps < 2 || codes < 2 || codes > 4)
      fail("plusargs out of range: step_ns and rate_ns above 0, hold_frames 10 or more, scan_steps 2 or more, codes 2 to 4");
    setup();
    note($sformatf("seed %0d, CLK period %0.4f ns, drift %0.2f ns (+%0.2f beyond), port sets %s", seed,
                   clock_period, drift_ns, beyond_ns, port_sets));
    test_drift();
    #(2000.0);
    check_failures();
    note($sformatf("word latency at most %0.4f cycles (%0.2f ns), from the latest port of each crossing",
                   run_word_max, run_word_max * clock_period));
    $display("DRIFT PASS latency max %0.4f cycles (%0.2f ns) over %0.2f ns of drift", run_port_max,
             run_port_max * clock_period, run_drift_max);
    $finish;
  end

endmodule
