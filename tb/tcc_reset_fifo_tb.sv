// Reset and receive FIFO testbench

`timescale 1ns / 1ps

module tcc_reset_fifo_tb;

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

  // Probes inside the chip
  // A flat netlist, such as the one that the mutants are built in, has none of these names, so
  // the probes are compiled only with RESET_FIFO_PROBES defined. Without them fifo_depth and
  // run_reply judge the pins and registers alone, and the other runs refuse to start.
`ifdef RESET_FIFO_PROBES
  localparam bit PROBES = 1'b1;
`else
  localparam bit PROBES = 1'b0;
`endif

  // Port receiver probes
  wire [1:0] frame_phase;
  wire [25:0] pop_word [3];
  wire pop_present [3];
  wire pop_flagged [3];
  wire overrun_event [3];
  wire receiver_started [3];
  wire signed [7:0] words_held [3];

`ifdef RESET_FIFO_PROBES
  assign frame_phase = dut.u_core.phase;
  assign pop_word[0] = dut.u_core.u_datapath.u_port_a.pop_word;
  assign pop_word[1] = dut.u_core.u_datapath.u_port_b.pop_word;
  assign pop_word[2] = dut.u_core.u_datapath.u_port_c.pop_word;
  assign pop_present[0] = dut.u_core.u_datapath.u_port_a.pop_present;
  assign pop_present[1] = dut.u_core.u_datapath.u_port_b.pop_present;
  assign pop_present[2] = dut.u_core.u_datapath.u_port_c.pop_present;
  assign pop_flagged[0] = dut.u_core.u_datapath.u_port_a.pop_flagged;
  assign pop_flagged[1] = dut.u_core.u_datapath.u_port_b.pop_flagged;
  assign pop_flagged[2] = dut.u_core.u_datapath.u_port_c.pop_flagged;
  assign overrun_event[0] = dut.u_core.u_datapath.u_port_a.overrun;
  assign overrun_event[1] = dut.u_core.u_datapath.u_port_b.overrun;
  assign overrun_event[2] = dut.u_core.u_datapath.u_port_c.overrun;
  assign receiver_started[0] = dut.u_core.u_datapath.u_port_a.started;
  assign receiver_started[1] = dut.u_core.u_datapath.u_port_b.started;
  assign receiver_started[2] = dut.u_core.u_datapath.u_port_c.started;
  assign words_held[0] = dut.u_core.u_datapath.u_port_a.occupancy;
  assign words_held[1] = dut.u_core.u_datapath.u_port_b.occupancy;
  assign words_held[2] = dut.u_core.u_datapath.u_port_c.occupancy;
`endif

  // Ring bridge probes
  localparam logic [2:0] BRIDGE_IDLE = 3'd0;
  localparam logic [2:0] BRIDGE_DECODE = 3'd1;
  localparam logic [2:0] BRIDGE_ACCESS = 3'd2;
  localparam logic [2:0] BRIDGE_FINISH = 3'd5;

  wire [2:0] bridge_state;
  wire register_write;
  wire [10:0] command_address;
  wire [3:0] setting_load;
  wire [9:0] counter_clear;
  wire bist_start;

`ifdef RESET_FIFO_PROBES
  assign bridge_state = dut.u_core.u_reg_bank.bridge_state;
  assign register_write = dut.u_core.u_reg_bank.register_write;
  assign command_address = dut.u_core.u_reg_bank.command_address;
  assign setting_load = dut.u_core.u_reg_bank.setting_load;
  assign counter_clear = dut.u_core.u_reg_bank.counter_clear;
  assign bist_start = dut.u_core.u_reg_bank.bist_start;
`endif

  // Load enables of run, port_reset and out_shift, as the register bank decodes them
  wire [2:0] control_load = {register_write && command_address[8:0] == 9'h005,
                             register_write && command_address[8:0] == 9'h001,
                             register_write && command_address[8:0] == 9'h000};

  wire [18:0] bank_strobes = {register_write, control_load, setting_load, counter_clear, bist_start};

  // Acknowledge toggle of the core half, and the ring half's transmit register, which holds the
  // request fields that the core half takes
  wire acknowledge_toggle;
  wire [52:0] transmit_shift;

  // Run sequence of the register bank: run, its state and the datapath's run_active
  localparam logic [2:0] RUN_READY = 3'd2;
  localparam logic [2:0] RUN_RUNNING = 3'd5;

  wire run_bit;
  wire [2:0] run_state;
  wire run_active;

`ifdef RESET_FIFO_PROBES
  assign acknowledge_toggle = dut.u_core.u_reg_bank.acknowledge_toggle;
  assign transmit_shift = dut.u_core.u_ring_link.transmit_shift;
  assign run_bit = dut.u_core.u_reg_bank.run;
  assign run_state = dut.u_core.u_reg_bank.run_state;
  assign run_active = dut.u_core.u_reg_bank.run_active;
`endif

  // BIST-port pins of the table SRAMs: EN, MEN, WEN, REN, ADDR, DIN, BM
  wire [76:0] table_pins [3];

`ifdef RESET_FIFO_PROBES
  assign table_pins[0] = {dut.u_core.u_datapath.u_lane_a.u_sram.u_macro.A_BIST_EN,
                          dut.u_core.u_datapath.u_lane_a.u_sram.u_macro.A_BIST_MEN,
                          dut.u_core.u_datapath.u_lane_a.u_sram.u_macro.A_BIST_WEN,
                          dut.u_core.u_datapath.u_lane_a.u_sram.u_macro.A_BIST_REN,
                          dut.u_core.u_datapath.u_lane_a.u_sram.u_macro.A_BIST_ADDR,
                          dut.u_core.u_datapath.u_lane_a.u_sram.u_macro.A_BIST_DIN,
                          dut.u_core.u_datapath.u_lane_a.u_sram.u_macro.A_BIST_BM};
  assign table_pins[1] = {dut.u_core.u_datapath.u_lane_b.u_sram.u_macro.A_BIST_EN,
                          dut.u_core.u_datapath.u_lane_b.u_sram.u_macro.A_BIST_MEN,
                          dut.u_core.u_datapath.u_lane_b.u_sram.u_macro.A_BIST_WEN,
                          dut.u_core.u_datapath.u_lane_b.u_sram.u_macro.A_BIST_REN,
                          dut.u_core.u_datapath.u_lane_b.u_sram.u_macro.A_BIST_ADDR,
                          dut.u_core.u_datapath.u_lane_b.u_sram.u_macro.A_BIST_DIN,
                          dut.u_core.u_datapath.u_lane_b.u_sram.u_macro.A_BIST_BM};
  assign table_pins[2] = {dut.u_core.u_datapath.u_lane_c.u_sram.u_macro.A_BIST_EN,
                          dut.u_core.u_datapath.u_lane_c.u_sram.u_macro.A_BIST_MEN,
                          dut.u_core.u_datapath.u_lane_c.u_sram.u_macro.A_BIST_WEN,
                          dut.u_core.u_datapath.u_lane_c.u_sram.u_macro.A_BIST_REN,
                          dut.u_core.u_datapath.u_lane_c.u_sram.u_macro.A_BIST_ADDR,
                          dut.u_core.u_datapath.u_lane_c.u_sram.u_macro.A_BIST_DIN,
                          dut.u_core.u_datapath.u_lane_c.u_sram.u_macro.A_BIST_BM};
`endif

  // Run settings
  string test_name;
  int seed;
  real clock_period;
  real port_period;
  real watchdog_ns;
  real clock_start;
  real ring_start;
  int cut_rounds;

  // CLK is held low while this is set, and rises again at the next rising edge of its grid
  bit clock_held;

  localparam real RING_PERIOD = 100.0;

  // Clocks on absolute times, so that rounding never accumulates
  initial begin
    CLK = 1'b0;
    RING_CLK = 1'b0;
    clock_held = 1'b0;
    test_name = "reset_fifo";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 8.3167;
    void'($urandom(seed));
    port_period = 3.0 * clock_period;
    clock_start = 2.0 + $urandom_range(0, 999) * clock_period / 1000.0;
    ring_start = 3.0 + $urandom_range(0, 999) * RING_PERIOD / 1000.0;
    fork
      begin
        #(clock_start);
        for (longint edge_index = 0; ; edge_index++) begin
          CLK = !clock_held && edge_index % 2 == 0;
          #(clock_start + (edge_index + 1) * clock_period / 2.0 - $realtime);
        end
      end
      begin
        #(ring_start);
        for (longint edge_index = 0; ; edge_index++) begin
          RING_CLK = ~RING_CLK;
          #(ring_start + (edge_index + 1) * RING_PERIOD / 2.0 - $realtime);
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

  function automatic string port_name(int port);
    return (port == 0) ? "A" : (port == 1) ? "B" : "C";
  endfunction

  function automatic int modulo3(int value);
    return ((value % 3) + 3) % 3;
  endfunction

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

  // Watchdog in simulated time
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 40.0e6;
    #1.0;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
  end

  // CLK cycles and frame phases

  // Cycle m runs from rising edge m to rising edge m + 1, counted from the first edge
  int reference_cycle;
  int reference_phase;
  real last_clock_rise;

  function automatic int cycle_at(real time_ns);
    return int'($floor((time_ns - clock_start) / clock_period));
  endfunction

  function automatic real cycle_start(int cycle);
    return clock_start + cycle * clock_period;
  endfunction

  function automatic int phase_of(int cycle);
    return modulo3(reference_phase + cycle - reference_cycle);
  endfunction

  // Strobe monitor

  // Every strobe decoded from the ring bridge, and every BIST-port pin of the table SRAMs, may
  // change only in the time step of a CLK rising edge
  bit strobes_armed;

  function automatic string bank_strobe_names(logic [18:0] previous, logic [18:0] after);
    string text;
    text = "";
    if (previous[18] !== after[18])
      text = {text, " register_write"};
    if (previous[17] !== after[17])
      text = {text, " out_shift load"};
    if (previous[16] !== after[16])
      text = {text, " port_reset load"};
    if (previous[15] !== after[15])
      text = {text, " run load"};
    for (int index = 0; index < 4; index++)
      if (previous[11 + index] !== after[11 + index])
        text = {text, $sformatf(" setting_load[%0d]", index)};
    for (int index = 0; index < 10; index++)
      if (previous[1 + index] !== after[1 + index])
        text = {text, $sformatf(" counter_clear[%0d]", index)};
    if (previous[0] !== after[0])
      text = {text, " bist_start"};
    return text;
  endfunction

  function automatic string table_pin_names(logic [76:0] previous, logic [76:0] after);
    string text;
    text = "";
    if (previous[76] !== after[76])
      text = {text, " A_BIST_EN"};
    if (previous[75] !== after[75])
      text = {text, " A_BIST_MEN"};
    if (previous[74] !== after[74])
      text = {text, " A_BIST_WEN"};
    if (previous[73] !== after[73])
      text = {text, " A_BIST_REN"};
    if (previous[72:64] !== after[72:64])
      text = {text, " A_BIST_ADDR"};
    if (previous[63:32] !== after[63:32])
      text = {text, " A_BIST_DIN"};
    if (previous[31:0] !== after[31:0])
      text = {text, " A_BIST_BM"};
    return text;
  endfunction

  // The request being cut, for the report
  string cut_request_name;

  initial
    cut_request_name = "";

  task automatic strobe_changed(string what);
    if (strobes_armed && $realtime != last_clock_rise)
      fail($sformatf("%s changed %0.3f ns after the CLK rising edge, between edges%s", what,
                     $realtime - last_clock_rise, cut_request_name));
  endtask

  initial begin
    strobes_armed = 0;
    last_clock_rise = -1.0;
    forever begin
      @(posedge CLK);
      last_clock_rise = $realtime;
    end
  end

  initial
    forever begin
      logic [18:0] previous;
      previous = bank_strobes;
      @(bank_strobes);
      strobe_changed({"register bank strobe", bank_strobe_names(previous, bank_strobes)});
    end

  for (genvar lane = 0; lane < 3; lane++) begin : g_table_watch
    initial
      forever begin
        logic [76:0] previous;
        previous = table_pins[lane];
        @(table_pins[lane]);
        strobe_changed({"table ", port_name(lane), " SRAM pin", table_pin_names(previous, table_pins[lane])});
      end
  end

  // Ring transactions

  // Requests sent back to back, 24 idle bits apart, and the chip's replies taken at RING_DOUT.
  // A first request can be steered to start at a given ring edge.
  localparam int RING_BATCH = 12;

  ring_frame_t requests [RING_BATCH];
  ring_frame_t replies [RING_BATCH];
  int sample_cycles [RING_BATCH];
  int sent;
  int first_start_edge;

  initial
    first_start_edge = -1;

  task automatic send_requests(int count, int start_edge);
    for (int index = 0; index < count; index++) begin
      int sample_cycle;
      if (index == 0 && start_edge >= 0)
        u_ring_driver.send_at(requests[index], FRAME_BITS, start_edge, sample_cycle);
      else
        u_ring_driver.send(requests[index], FRAME_BITS, 24, sample_cycle);
      sample_cycles[index] = sample_cycle;
      sent = index + 1;
    end
  endtask

  task automatic ring_exchange(int count);
    int start_edge;
    start_edge = first_start_edge;
    first_start_edge = -1;
    sent = 0;
    fork
      send_requests(count, start_edge);
    join_none
    for (int index = 0; index < count; index++) begin
      ring_seen_t seen;
      ring_fields_t fields;
      int guard;
      guard = 0;
      while (u_ring_pin.frames.size() == 0) begin
        @(posedge RING_CLK);
        guard++;
        if (guard > 900)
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
    note("running, output in lockstep with the ports");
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
        fail($sformatf("ALIGNED_TAGS 0x%03h shows port %s absent", value[11:0], port_name(port)));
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

  logic [6:0] code_sets [3][3][8];
  int code_set_count;

  // Each port gets groups of its own, so that every port shows in the output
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
    code_set_count = count;
    tables.clear_written();
    for (int port = 0; port < 3; port++)
      for (int cell_index = 0; cell_index < 3; cell_index++) begin
        bit used [128];
        int chosen;
        for (int code = 0; code < 128; code++)
          used[code] = 0;
        chosen = 0;
        while (chosen < count) begin
          int code;
          code = $urandom_range(1, 127);
          if (used[code])
            continue;
          used[code] = 1;
          code_sets[port][cell_index][chosen] = 7'(code);
          chosen++;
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
    for (int cell_index = 0; cell_index < 3; cell_index++)
      for (int index = 0; index < count; index++) begin
        u_port_a.codes[cell_index][index] = code_sets[0][cell_index][index];
        u_port_b.codes[cell_index][index] = code_sets[1][cell_index][index];
        u_port_c.codes[cell_index][index] = code_sets[2][cell_index][index];
      end
    for (int cell_index = 0; cell_index < 3; cell_index++) begin
      u_port_a.code_count[cell_index] = count;
      u_port_b.code_count[cell_index] = count;
      u_port_c.code_count[cell_index] = count;
    end
    note($sformatf("tables loaded, %0d words", written));
  endtask

  // Crossing numbers in the cell codes

  // Each port's three codes carry bits 11:3 of the crossing number, three bits a cell, and its
  // tag carries bits 2:0, so a popped word names its crossing modulo 4096
  bit encode_crossings;
  int encoded_until [3];

  initial
    encode_crossings = 0;

  function automatic logic [20:0] crossing_codes(int port, int crossing);
    return {code_sets[port][0][(crossing >> 3) & 7], code_sets[port][1][(crossing >> 6) & 7],
            code_sets[port][2][(crossing >> 9) & 7]};
  endfunction

  function automatic int port_next_crossing(int port);
    case (port)
      0: return u_port_a.edge_count + 1 - u_port_a.crossing_offset;
      1: return u_port_b.edge_count + 1 - u_port_b.crossing_offset;
      default: return u_port_c.edge_count + 1 - u_port_c.crossing_offset;
    endcase
  endfunction

  function automatic void force_codes(int port, int crossing, logic [20:0] value);
    case (port)
      0: u_port_a.forced_codes[crossing] = value;
      1: u_port_b.forced_codes[crossing] = value;
      default: u_port_c.forced_codes[crossing] = value;
    endcase
  endfunction

  // Keep the codes of the next 64 crossings of a port forced
  function automatic void encode_ahead(int port);
    int next;
    next = port_next_crossing(port);
    if (encoded_until[port] < next - 1)
      encoded_until[port] = next - 1;
    while (encoded_until[port] < next + 64) begin
      encoded_until[port]++;
      force_codes(port, encoded_until[port], crossing_codes(port, encoded_until[port]));
    end
  endfunction

  initial
    forever begin
      @(posedge A_CLK or posedge B_CLK or posedge C_CLK);
      if (encode_crossings)
        for (int port = 0; port < 3; port++)
          encode_ahead(port);
    end

  // Crossing number modulo 4096 of a word, or -1 where a code is not in the port's set
  function automatic int word_crossing(int port, logic [25:0] word);
    int digit [3];
    for (int cell_index = 0; cell_index < 3; cell_index++) begin
      digit[cell_index] = -1;
      for (int index = 0; index < 8; index++)
        if (code_sets[port][cell_index][index] == port_code(word, cell_index))
          digit[cell_index] = index;
      if (digit[cell_index] < 0)
        return -1;
    end
    return (digit[2] << 9) | (digit[1] << 6) | (digit[0] << 3) | int'(port_tag(word));
  endfunction

  // The crossing nearest to `near` with the given number modulo 4096
  function automatic int unwrap_crossing(int modulo_value, int near);
    int difference;
    difference = (((modulo_value - near) % 4096) + 4096) % 4096;
    if (difference >= 2048)
      difference -= 4096;
    return near + difference;
  endfunction

  // Ports

  function automatic int port_crossing(int port);
    case (port)
      0: return u_port_a.current_crossing;
      1: return u_port_b.current_crossing;
      default: return u_port_c.current_crossing;
    endcase
  endfunction

  // Start each port at its phase in CLK cycles after an OUT_CLK rising edge, kept off the CLK edges
  task automatic start_ports(real phases [3]);
    real out_rise;
    @(posedge OUT_CLK);
    out_rise = $realtime;
    if (encode_crossings)
      for (int port = 0; port < 3; port++)
        encode_ahead(port);
    u_port_a.start(out_rise + 2.0 * port_period + phases[0] * clock_period);
    u_port_b.start(out_rise + 2.0 * port_period + phases[1] * clock_period);
    u_port_c.start(out_rise + 2.0 * port_period + phases[2] * clock_period);
    note($sformatf("ports started at phases %0.3f %0.3f %0.3f CLK cycles", phases[0], phases[1],
                   phases[2]));
  endtask

  function automatic real random_phase();
    return $urandom_range(0, 2) + $urandom_range(50, 950) / 1000.0;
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
    strobes_armed = 1;
    note("powered up");
  endtask

  // Pops seen at each CLK edge

  // fifo_depth: every present word must be the crossing after the one taken before, the oldest
  // held, and a gap must follow an overrun. Only the port that drifts may overrun.
  bit tracking;
  int drifting;
  int last_taken [3];
  bit gap_allowed [3];
  bit overrun_expected [3];
  int pops_checked [3];
  int overruns_seen [3];
  int worst_held [3];
  int worst_held_crossing [3];
  int pops_at_eight [3];
  real first_eight_drift [3];
  int eights_before_overrun [3];
  real overrun_drift [3];
  int overrun_held [3];
  int overrun_gap [3];

  // Words held at the pops of each port while another port drifts
  int steady_least [3];
  int steady_worst [3];

  // soft_reset_count: pops of port C by case, while counting
  bit counting;
  int good_pops;
  int parity_pops;
  int underrun_pops;
  int overrun_pops;
  int overrun_pop_cycle;

  // The PORT_RESET write as the register bank takes it
  int reset_writes;
  int reset_write_cycle;
  int reset_write_phase;

  initial begin
    tracking = 0;
    drifting = -1;
    counting = 0;
    reset_writes = 0;
    reference_cycle = 0;
    reference_phase = 0;
    for (int port = 0; port < 3; port++) begin
      last_taken[port] = -1;
      gap_allowed[port] = 0;
      overrun_expected[port] = 0;
      pops_checked[port] = 0;
      overruns_seen[port] = 0;
      worst_held[port] = -99;
      pops_at_eight[port] = 0;
      first_eight_drift[port] = 0.0;
      eights_before_overrun[port] = 0;
      overrun_drift[port] = 0.0;
      overrun_held[port] = 0;
      overrun_gap[port] = 0;
      steady_least[port] = 99;
      steady_worst[port] = -99;
    end
    forever begin
      @(posedge CLK);
      edge_seen();
    end
  end

  // The probes give the values of the cycle that this edge ends. A cast to int rounds to the
  // nearest edge.
  task automatic edge_seen();
    int cycle;
    cycle = int'(($realtime - clock_start) / clock_period) - 1;
    if (RST_N === 1'b1 && !$isunknown(frame_phase)) begin
      reference_cycle = cycle;
      reference_phase = int'(frame_phase);
    end
    if (register_write === 1'b1 && command_address == ADDR_PORT_RESET) begin
      reset_writes++;
      reset_write_cycle = cycle;
      reset_write_phase = int'(frame_phase);
    end
    for (int port = 0; port < 3; port++) begin
      if (tracking && overrun_event[port] !== overrun_expected[port])
        fail($sformatf("port %s overrun event reads %b in the cycle after a pop %s", port_name(port),
                       overrun_event[port], overrun_expected[port] ? "that overran" : "that did not overrun"));
      overrun_expected[port] = 0;
      if (pop_present[port] === 1'b1 || pop_flagged[port] === 1'b1) begin
        if (tracking)
          check_pop(port);
        if (counting && port == 2)
          count_pop(cycle);
      end
    end
  endtask

  task automatic check_pop(int port);
    int held;
    held = words_held[port];
    if (frame_phase != 2'd0)
      fail($sformatf("port %s popped in frame phase %0d", port_name(port), frame_phase));
    if (pop_present[port]) begin
      int modulo_value;
      int crossing;
      int expected;
      if (held < 1 || held > 8)
        fail($sformatf("port %s took a present word from a pop with %0d words held", port_name(port), held));
      modulo_value = word_crossing(port, pop_word[port]);
      if (modulo_value < 0)
        fail($sformatf("port %s popped word 0x%07h, whose codes name no crossing", port_name(port),
                       pop_word[port]));
      expected = (last_taken[port] >= 0) ? last_taken[port] + 1 : port_crossing(port);
      crossing = unwrap_crossing(modulo_value, expected);
      if (!logs[port].has(crossing) || logs[port].word_of(crossing) != pop_word[port])
        fail($sformatf("port %s popped word 0x%07h, which the port did not send as crossing %0d",
                       port_name(port), pop_word[port], crossing));
      if (last_taken[port] >= 0) begin
        if (gap_allowed[port]) begin
          if (crossing < last_taken[port] + 9)
            fail($sformatf("port %s took crossing %0d after an overrun, where the newest word seen, %0d or later, was expected",
                           port_name(port), crossing, last_taken[port] + 9));
          overrun_gap[port] = crossing - last_taken[port];
        end else if (crossing != expected) begin
          fail($sformatf("port %s pop took crossing %0d where %0d, the oldest of the %0d words held, was expected, with no overrun",
                         port_name(port), crossing, expected, held));
        end
      end
      last_taken[port] = crossing;
      gap_allowed[port] = 0;
      pops_checked[port]++;
      if (held > worst_held[port]) begin
        worst_held[port] = held;
        worst_held_crossing[port] = crossing;
      end
      if (held == 8) begin
        if (pops_at_eight[port] == 0)
          first_eight_drift[port] = -port_lateness(port);
        pops_at_eight[port]++;
      end
      if (port != drifting) begin
        if (held < steady_least[port])
          steady_least[port] = held;
        if (held > steady_worst[port])
          steady_worst[port] = held;
      end
    end else begin
      if (pop_word[port] != '0)
        fail($sformatf("port %s flagged a pop whose word 0x%07h is not empty", port_name(port),
                       pop_word[port]));
      if (drifting < 0)
        fail($sformatf("port %s slipped with %0d words held, though no port drifts", port_name(port), held));
      if (port != drifting)
        fail($sformatf("port %s slipped with %0d words held, though only port %s drifts", port_name(port), held,
                       port_name(drifting)));
      if (held <= 0)
        fail($sformatf("port %s underran with %0d words held while it drifted earlier", port_name(port), held));
      if (held <= 8)
        fail($sformatf("port %s gave the slip flag with %0d words held", port_name(port), held));
      if (overruns_seen[port] == 0) begin
        eights_before_overrun[port] = pops_at_eight[port];
        overrun_drift[port] = -port_lateness(port);
      end
      overruns_seen[port]++;
      overrun_held[port] = held;
      overrun_expected[port] = 1;
      gap_allowed[port] = 1;
      note($sformatf("port %s overrun with %0d words held after crossing %0d, %0.2f ns earlier", port_name(port),
                     held, last_taken[port], -port_lateness(port)));
    end
  endtask

  task automatic count_pop(int cycle);
    int held;
    held = words_held[2];
    if (pop_present[2]) begin
      good_pops++;
    end else if (pop_word[2] != '0) begin
      parity_pops++;
    end else if (held <= 0) begin
      underrun_pops++;
    end else if (held > 8) begin
      overrun_pops++;
      overrun_pop_cycle = cycle;
    end else begin
      fail($sformatf("port C gave the slip flag with %0d words held", held));
    end
  endtask

  // fifo_depth

  // Overruns that the counters must show: those the probes saw, or with the pins alone one for
  // each port that has drifted ten frames
  int overruns_due [3];

  function automatic int overruns_expected(int port);
    return PROBES ? overruns_seen[port] : overruns_due[port];
  endfunction

  // The ten counters and STATUS, against the overruns expected
  task automatic fifo_counters_expect(string when);
    logic [15:0] expected;
    logic [31:0] status;
    bit overran;
    overran = 0;
    for (int port = 0; port < 3; port++)
      if (overruns_expected(port) != 0)
        overran = 1;
    for (int index = 0; index < 10; index++)
      requests[index] = ring_request(1'b0, 4'd0, ADDR_PARITY_ERRORS + 11'(index), 32'h0);
    requests[10] = ring_request(1'b0, 4'd0, ADDR_STATUS, 32'h0);
    ring_exchange(11);
    for (int index = 0; index < 11; index++)
      if (replies[index][49])
        fail($sformatf("read refused %s: %s", when, ring_string(replies[index])));
    for (int index = 0; index < 10; index++) begin
      // a crossing offset changed by an overrun makes that port's tag differ from then on
      if (index == 9 && overran)
        continue;
      expected = (index >= 6 && index <= 8) ? 16'(overruns_expected(index - 6)) : 16'h0;
      if (replies[index][17:2] != expected)
        fail($sformatf("counter 0x%03h reads %0d %s, where %0d was expected", ADDR_PARITY_ERRORS + 11'(index),
                       replies[index][17:2], when, expected));
    end
    status = replies[10][33:2];
    if (!status[STATUS_RUNNING] || status[12:10] != 3'b111)
      fail($sformatf("STATUS reads 0x%08h %s, not running with every pop schedule started", status, when));
    if (status[STATUS_LOST_CROSSING] != overran)
      fail($sformatf("STATUS[13] reads %0d %s, after %0d, %0d and %0d overruns of ports A, B and C",
                     status[STATUS_LOST_CROSSING], when, overruns_expected(0), overruns_expected(1),
                     overruns_expected(2)));
    note($sformatf("counters %s: OVERRUNS %0d %0d %0d, the others 0, STATUS 0x%04h", when, replies[6][17:2],
                   replies[7][17:2], replies[8][17:2], status[15:0]));
  endtask

  // Port driver access by port number
  function automatic real port_lateness(int port);
    case (port)
      0: return u_port_a.lateness;
      1: return u_port_b.lateness;
      default: return u_port_c.lateness;
    endcase
  endfunction

  function automatic void set_drift(int port, real step, real limit);
    case (port)
      0: begin
        u_port_a.drift_step = step;
        u_port_a.drift_limit = limit;
      end
      1: begin
        u_port_b.drift_step = step;
        u_port_b.drift_limit = limit;
      end
      default: begin
        u_port_c.drift_step = step;
        u_port_c.drift_limit = limit;
      end
    endcase
  endfunction

  task automatic port_edge(int port);
    case (port)
      0: @(posedge A_CLK);
      1: @(posedge B_CLK);
      default: @(posedge C_CLK);
    endcase
  endtask

  // Drift a port earlier to `target` ns from its start, at a rate drawn from 20 to 120 ps a period
  // every 40 periods, with the last step cut short so that the drift ends on the target
  task automatic drift_port(int port, real target);
    int guard;
    guard = 0;
    while (port_lateness(port) > -target + 1.0e-6) begin
      real step;
      step = $urandom_range(20, 120) / 1000.0;
      repeat (40) begin
        if (port_lateness(port) + target < step)
          step = port_lateness(port) + target;
        set_drift(port, -step, -target);

        // The driver takes the step at its rising edge and moves its lateness in that time step
        port_edge(port);
        #(0.5);
        if (port_lateness(port) <= -target + 1.0e-6)
          break;
      end
      guard++;
      if (guard > 2000)
        fail($sformatf("port %s drift never reached %0.1f ns", port_name(port), target));
    end
    set_drift(port, 0.0, -target);
    if (PROBES)
      note($sformatf("port %s %0.2f ns earlier, worst pop so far held %0d words, %0d overruns", port_name(port),
                     -port_lateness(port), worst_held[port], overruns_seen[port]));
    else
      note($sformatf("port %s %0.2f ns earlier", port_name(port), -port_lateness(port)));
  endtask

  task automatic test_fifo_depth();
    real phases [3];
    real allowed_drift;
    u_output.scoreboard = scoreboard;
    power_up();
    load_tables(8);
    encode_crossings = 1;
    for (int port = 0; port < 3; port++)
      phases[port] = random_phase();
    start_ports(phases);
    repeat (70) @(posedge RING_CLK);
    run_start();
    align_from_tags();
    wait_change_settled();
    reg_write(ADDR_TAG_MISMATCHES, 32'h0);
    wait_frames(40);
    check_failures();
    overruns_due = '{0, 0, 0};
    fifo_counters_expect("after the bring-up");

    // The scoreboard holds every word to 24 cycles of latency, which an earlier port exceeds
    scoreboard.stop_checking();
    tracking = PROBES;
    wait_frames(40);
    if (PROBES) begin
      for (int port = 0; port < 3; port++)
        if (pops_checked[port] < 30)
          fail($sformatf("port %s popped %0d present words in 40 frames", port_name(port), pops_checked[port]));
      note($sformatf("pops in sequence, words held %0d %0d %0d", worst_held[0], worst_held[1], worst_held[2]));
    end else begin
      note("no probes: the pops are judged by the counters alone");
    end

    // Drift each port in turn, first to 0.1 ns inside the allowance of 6 crossings, where no
    // crossing may be lost, then on to ten frames, where its FIFO must overrun
    allowed_drift = 6.0 * port_period - 0.1;
    for (int port = 0; port < 3; port++) begin
      for (int other = 0; other < 3; other++) begin
        steady_least[other] = 99;
        steady_worst[other] = -99;
      end
      drifting = port;
      drift_port(port, allowed_drift);
      wait_frames(30);
      if (PROBES && overruns_seen[port] != 0)
        fail($sformatf("port %s overran %0.2f ns earlier than at its start, inside the allowance of 6 crossings",
                       port_name(port), overrun_drift[port]));
      fifo_counters_expect($sformatf("with port %s %0.2f ns earlier", port_name(port), -port_lateness(port)));
      drift_port(port, 10.0 * port_period);
      wait_frames(30);
      overruns_due[port] = 1;
      fifo_counters_expect($sformatf("with port %s ten frames earlier", port_name(port)));
      if (PROBES) begin
        if (overruns_seen[port] == 0)
          fail($sformatf("port %s saw no overrun by ten frames of drift", port_name(port)));
        if (eights_before_overrun[port] == 0)
          fail($sformatf("no pop of port %s found 8 words held before its overrun, so its full FIFO was never read",
                         port_name(port)));
        for (int other = 0; other < 3; other++)
          if (other != port && steady_worst[other] != steady_least[other])
            fail($sformatf("port %s held %0d to %0d words at its pops while port %s drifted", port_name(other),
                           steady_least[other], steady_worst[other], port_name(port)));
        note($sformatf("port %s: first pop with 8 words held %0.2f ns earlier, %0d such pops, overrun %0.2f ns earlier with %0d held and a gap of %0d crossings",
                       port_name(port), first_eight_drift[port], eights_before_overrun[port], overrun_drift[port],
                       overrun_held[port], overrun_gap[port]));
      end
    end
    drifting = -1;
    check_failures();
    if (PROBES)
      $display("RESET FIFO PASS fifo_depth: ports A, B and C each overran after a pop with 8 words held (first at %0.1f, %0.1f and %0.1f ns of drift), with %0d, %0d and %0d overruns and %0d, %0d and %0d pops checked",
               first_eight_drift[0], first_eight_drift[1], first_eight_drift[2], overruns_seen[0],
               overruns_seen[1], overruns_seen[2], pops_checked[0], pops_checked[1], pops_checked[2]);
    else
      $display("RESET FIFO PASS fifo_depth: pins alone, no overrun with each port %0.2f ns earlier and one with each ten frames earlier",
               allowed_drift);
  endtask

  // run_reply

  // Output words, each with the time of the OUT_CLK rising edge that launched it
  bit collecting;
  output_word_t collected [$];

  initial begin
    collecting = 0;
    forever begin
      @(u_output.word_count);
      if (collecting)
        collected.push_back(u_output.last_word);
    end
  end

  // When the last bit of the latest request went onto RING_DIN, and when the start bit of the
  // latest frame left RING_DOUT
  real request_end_time;
  real reply_start_time;

  initial begin
    request_end_time = -1.0;
    forever begin
      @(u_ring_driver.last_bit_cycle);
      request_end_time = $realtime;
    end
  end

  initial begin
    reply_start_time = -1.0;
    forever begin
      @(posedge RING_DOUT);
      if (!u_ring_pin.in_frame)
        reply_start_time = $realtime;
    end
  end

  // The CONTROL write under test as the core half takes it. After its write strobe the bridge must
  // wait in its finish state, with no other strobe, until the acknowledge toggle moves. The toggle
  // is decided by the run sequence in the cycle before it, which must be running for a write that
  // sets run and stopped and settled for one that clears it.
  localparam int REPLY_IDLE = 0;
  localparam int REPLY_WAIT_WRITE = 1;
  localparam int REPLY_WAIT_ACKNOWLEDGE = 2;
  localparam int REPLY_DONE = 3;

  int reply_stage;
  bit reply_value;
  bit reply_primed;
  int reply_write_cycle;
  int reply_cycles;
  logic previous_toggle;
  logic [2:0] previous_run_state;
  logic previous_run;
  logic previous_active;

  initial begin
    reply_stage = REPLY_IDLE;
    reply_primed = 0;
    forever begin
      @(posedge CLK);
      if (reply_stage != REPLY_IDLE)
        reply_edge();
    end
  end

  function automatic string cycles_text(int count);
    if (count == 1)
      return "1 cycle";
    return $sformatf("%0d cycles", count);
  endfunction

  function automatic string run_sequence_text(logic [2:0] state, logic run_value, logic active);
    return $sformatf("run_state %0d, run %b, run_active %b", state, run_value, active);
  endfunction

  // The probes give the values of the cycle that this edge ends
  task automatic reply_edge();
    int cycle;
    cycle = int'(($realtime - clock_start) / clock_period) - 1;
    if (reply_primed) begin
      case (reply_stage)
        REPLY_WAIT_WRITE: begin
          if (acknowledge_toggle !== previous_toggle)
            fail("the core half acknowledged before the CONTROL write was decoded");
          if (register_write === 1'b1) begin
            if (command_address != ADDR_CONTROL)
              fail($sformatf("a write of 0x%03h was decoded where the CONTROL write was due", command_address));
            reply_write_cycle = cycle;
            reply_stage = REPLY_WAIT_ACKNOWLEDGE;
          end
        end
        REPLY_WAIT_ACKNOWLEDGE: begin
          if (acknowledge_toggle !== previous_toggle) begin
            bit settled;
            settled = reply_value ? previous_run_state == RUN_RUNNING && previous_run === 1'b1 && previous_active === 1'b1
                                  : previous_run_state == RUN_READY && previous_run === 1'b0 && previous_active === 1'b0;
            if (!settled)
              fail($sformatf("the core half acknowledged the CONTROL write of run = %0d %s after its write strobe, with %s",
                             reply_value, cycles_text(cycle - 1 - reply_write_cycle),
                             run_sequence_text(previous_run_state, previous_run, previous_active)));
            reply_cycles = cycle - 1 - reply_write_cycle;
            reply_stage = REPLY_DONE;
          end else begin
            if (bank_strobes !== '0)
              fail($sformatf("register bank strobe%s between the CONTROL write and its acknowledge",
                             bank_strobe_names('0, bank_strobes)));
            if (bridge_state !== BRIDGE_FINISH)
              fail($sformatf("the bridge left its finish state for state %0d before the CONTROL write was acknowledged",
                             bridge_state));
          end
        end
        default: ;
      endcase
    end
    previous_toggle = acknowledge_toggle;
    previous_run_state = run_state;
    previous_run = run_bit;
    previous_active = run_active;
    reply_primed = 1;
  endtask

  int reply_sets;
  int reply_clears;
  int reply_repeats;
  real set_margin;
  real clear_margin;
  int set_cycles_low;
  int set_cycles_high;
  int clear_cycles_low;
  int clear_cycles_high;

  // Judge the words around one CONTROL write by the Output word rules: before the request's last
  // bit the old value, after the reply's start bit the new one, and one switch at most between
  task automatic run_words_expect(bit old_value, bit new_value, real request_end, real reply_start);
    bit switched;
    int words_before;
    int words_after;
    real last_old;
    real first_new;
    switched = 0;
    words_before = 0;
    words_after = 0;
    last_old = -1.0;
    first_new = -1.0;
    foreach (collected[index]) begin
      bit running_word;
      bit follows_old;
      bit follows_new;
      real launch;
      launch = collected[index].time_ns;
      running_word = collected[index].word != IDLE_WORD;
      follows_old = running_word == old_value;
      follows_new = running_word == new_value;
      if (launch < request_end) begin
        words_before++;
        if (!follows_old)
          fail($sformatf("word 0x%08h launched %0.1f ns before the last bit of the write of run = %0d does not follow run = %0d",
                         collected[index].word, request_end - launch, new_value, old_value));
      end
      if (launch > reply_start) begin
        words_after++;
        if (!follows_new)
          fail($sformatf("word 0x%08h launched %0.1f ns after the start bit of the reply to the write of run = %0d does not follow it",
                         collected[index].word, launch - reply_start, new_value));
      end
      if (switched && !follows_new)
        fail($sformatf("word 0x%08h launched %0.1f ns after the reply's start bit went back to run = %0d",
                       collected[index].word, launch - reply_start, old_value));
      if (follows_new && !follows_old) begin
        if (!switched)
          first_new = launch;
        switched = 1;
      end else if (!switched) begin
        last_old = launch;
      end
    end
    if (words_before < 4 || words_after < 16)
      fail($sformatf("only %0d words before the request and %0d after the reply were seen", words_before, words_after));
    if (old_value == new_value)
      return;
    if (new_value && reply_start - last_old < set_margin)
      set_margin = reply_start - last_old;
    if (!new_value && reply_start - last_old < clear_margin)
      clear_margin = reply_start - last_old;
    note($sformatf("  last word of run = %0d launched %0.1f ns before the reply's start bit, first of run = %0d %0.1f ns after the request's last bit",
                   old_value, reply_start - last_old, new_value, first_new - request_end));
  endtask

  bit run_now;

  task automatic run_write(bit value);
    bit old_value;
    real request_end;
    real reply_start;
    old_value = run_now;

    // Move the request against the frame: each ring cycle shifts its stop bit by 0.2 ns
    repeat ($urandom_range(0, 124)) @(posedge RING_CLK);
    collected.delete();
    collecting = 1;
    repeat (8) @(posedge OUT_CLK);
    reply_value = value;
    reply_primed = 0;
    reply_stage = PROBES ? REPLY_WAIT_WRITE : REPLY_IDLE;
    reg_write(ADDR_CONTROL, {31'h0, value});
    request_end = request_end_time;
    reply_start = reply_start_time;
    wait_frames(40);
    collecting = 0;
    if (PROBES && reply_stage != REPLY_DONE)
      fail($sformatf("the core half took no CONTROL write of run = %0d, or never acknowledged it", value));
    reply_stage = REPLY_IDLE;
    if (PROBES) begin
      if (value && !old_value) begin
        if (reply_cycles < set_cycles_low)
          set_cycles_low = reply_cycles;
        if (reply_cycles > set_cycles_high)
          set_cycles_high = reply_cycles;
      end else if (!value && old_value) begin
        if (reply_cycles < clear_cycles_low)
          clear_cycles_low = reply_cycles;
        if (reply_cycles > clear_cycles_high)
          clear_cycles_high = reply_cycles;
      end
      note($sformatf("CONTROL write of run = %0d with run at %0d: reply %0.1f ns after the request's last bit, acknowledged %s after the write strobe",
                     value, old_value, reply_start - request_end, cycles_text(reply_cycles)));
    end else begin
      note($sformatf("CONTROL write of run = %0d with run at %0d: reply %0.1f ns after the request's last bit",
                     value, old_value, reply_start - request_end));
    end
    run_words_expect(old_value, value, request_end, reply_start);
    run_now = value;
    if (value == old_value)
      reply_repeats++;
    else if (value)
      reply_sets++;
    else
      reply_clears++;
  endtask

  task automatic test_run_reply();
    real phases [3];
    int trials;
    bit plan [$];
    if (!$value$plusargs("trials=%d", trials))
      trials = 8;
    power_up();
    scoreboard.stop_checking();
    load_tables(2);
    for (int port = 0; port < 3; port++)
      phases[port] = random_phase();
    start_ports(phases);
    repeat (70) @(posedge RING_CLK);

    // With every delay at 0 a running datapath sends no idle word, so each word shows run
    for (int trial = 0; trial < trials; trial++) begin
      plan.push_back(trial % 2 == 0);
      if (trial < 2)
        plan.push_back(trial % 2 == 0);
    end
    run_now = 0;
    reply_sets = 0;
    reply_clears = 0;
    reply_repeats = 0;
    set_margin = 1.0e9;
    clear_margin = 1.0e9;
    set_cycles_low = 999;
    set_cycles_high = -1;
    clear_cycles_low = 999;
    clear_cycles_high = -1;
    foreach (plan[index])
      run_write(plan[index]);
    check_failures();
    if (PROBES) begin
      note($sformatf("acknowledged %0d to %0d cycles after the write strobe of a set and %0d to %0d after that of a clear",
                     set_cycles_low, set_cycles_high, clear_cycles_low, clear_cycles_high));
      $display("RESET FIFO PASS run_reply: %0d sets, %0d clears and %0d repeats of run, each acknowledged only with the run sequence settled, the last old word launched at least %0.1f ns (set) and %0.1f ns (clear) before the reply's start bit",
               reply_sets, reply_clears, reply_repeats, set_margin, clear_margin);
    end else begin
      $display("RESET FIFO PASS run_reply: pins alone, %0d sets, %0d clears and %0d repeats of run, the last old word launched at least %0.1f ns (set) and %0.1f ns (clear) before the reply's start bit",
               reply_sets, reply_clears, reply_repeats, set_margin, clear_margin);
    end
  endtask

  // soft_reset_count

  localparam int KIND_PARITY = 0;
  localparam int KIND_UNDERRUN = 1;
  localparam int KIND_OVERRUN = 2;

  bit counting_output;
  int error_words;
  bit delay_known;
  int write_delay;
  int expected_overrun_cycle;
  int phases_seen [3][3];

  initial begin
    counting_output = 0;
    error_words = 0;
    delay_known = 0;
    forever begin
      @(u_output.word_count);
      if (counting_output && u_output.last_word.word[28])
        error_words++;
    end
  end

  // Whether `name` is one of the comma-separated names of `list`
  function automatic bit name_listed(string name, string list);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (list.substr(first, index - 1) == name)
          return 1;
        first = index + 1;
      end
    return 0;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_PARITY: return "parity";
      KIND_UNDERRUN: return "underrun";
      default: return "overrun";
    endcase
  endfunction

  // The first ring edge from `earliest` on whose request's stop bit is sampled 0.2 to 0.45 of a
  // cycle into a CLK cycle of frame phase `phase`
  function automatic int steer_edge(int earliest, int phase, output real sample_time);
    for (int start = earliest; start < earliest + 500; start++) begin
      real position;
      int cycle;
      sample_time = ring_start + (start + 52) * RING_PERIOD;
      position = (sample_time - clock_start) / clock_period;
      cycle = int'($floor(position));
      if (position - cycle >= 0.2 && position - cycle <= 0.45 && phase_of(cycle) == phase)
        return start;
    end
    return -1;
  endfunction

  // Nine words of port C between two pops, with the clock back on its grid afterwards, so that
  // exactly the pop of cycle `pop_cycle` overruns
  task automatic burst_port_c(int pop_cycle);
    real pop_edge;
    real first_rise;
    real spacing;
    real saved_delay;
    real next_normal;
    real last_rise;
    real grid;
    int count;
    int intervals;
    count = 9;
    spacing = 2.2;
    pop_edge = cycle_start(pop_cycle + 1);
    first_rise = pop_edge - 4.6 * clock_period;
    saved_delay = u_port_c.launch_delay;

    // Find the last normal rise at least 1 ns before the burst
    forever begin
      @(negedge C_CLK);
      #(0.05);
      next_normal = u_port_c.last_rise_time + port_period;
      if (first_rise - next_normal < 1.0)
        fail("the overrun burst of port C was started too late");
      if (first_rise - next_normal < port_period + 1.0)
        break;
    end

    // Shorten the period before the burst, then send the burst
    u_port_c.launch_delay = 0.3;
    u_port_c.period = first_rise - next_normal;
    @(negedge C_CLK);
    #(0.05);
    u_port_c.period = spacing;
    repeat (count - 1) begin
      @(negedge C_CLK);
      #(0.05);
    end

    // Return to the grid of the normal rises
    last_rise = first_rise + (count - 1) * spacing;
    intervals = int'($ceil((last_rise + 1.0 - next_normal) / port_period));
    grid = next_normal + intervals * port_period;
    u_port_c.period = grid - last_rise;
    @(negedge C_CLK);
    #(0.05);
    u_port_c.period = port_period;
    u_port_c.launch_delay = saved_delay;
  endtask

  // Number port C's crossings as port A's again, after a burst or a stop
  task automatic renumber_port_c();
    @(posedge C_CLK);
    #(0.5);
    u_port_c.crossing_offset = u_port_c.edge_count - (u_port_a.edge_count - u_port_a.crossing_offset);
  endtask

  task automatic restart_port_c();
    real next;
    next = u_port_a.last_rise_time + port_period;
    while (next < $realtime + 2.0)
      next += port_period;
    u_port_c.start(next);
  endtask

  // The ring edge that starts a PORT_RESET write taking effect in frame phase `phase`, once the
  // delay from the stop bit to the register write is known
  function automatic int steer_port_reset(int phase, output real sample_time);
    int earliest;
    int start_edge;
    earliest = u_ring_driver.last_bit_cycle + 26;
    if (earliest < u_ring_driver.cycle + 3)
      earliest = u_ring_driver.cycle + 3;
    start_edge = steer_edge(earliest, delay_known ? modulo3(phase - write_delay) : phase, sample_time);
    return start_edge;
  endfunction

  // Write PORT_RESET from ring edge `start_edge`, and measure when the register bank took it
  task automatic port_reset_at(int start_edge, real sample_time, logic [31:0] value);
    int writes_before;
    int delay;
    if (start_edge < 0)
      fail("no ring edge puts a stop bit into a CLK cycle of the frame phase wanted");
    writes_before = reset_writes;
    first_start_edge = start_edge;
    reg_write(ADDR_PORT_RESET, value);
    if (reset_writes != writes_before + 1)
      fail($sformatf("the register bank took %0d PORT_RESET writes for one request", reset_writes - writes_before));
    delay = reset_write_cycle - cycle_at(sample_time);
    if (!delay_known) begin
      write_delay = delay;
      delay_known = 1;
      note($sformatf("a register write takes effect %0d CLK cycles after the cycle that samples its stop bit",
                     write_delay));
    end else if (delay != write_delay) begin
      fail($sformatf("the PORT_RESET write took effect %0d cycles after its stop bit, where %0d was measured before",
                     delay, write_delay));
    end
  endtask

  task automatic soft_reset_trial(int kind, int target_phase);
    logic [10:0] counter_address;
    string counter_name;
    logic [31:0] value;
    logic [31:0] status;
    real sample_time;
    int start_edge;
    int guard;
    int expected;
    counter_address = (kind == KIND_PARITY) ? ADDR_PARITY_ERRORS + 11'd2
                    : (kind == KIND_UNDERRUN) ? ADDR_UNDERRUNS + 11'd2 : ADDR_OVERRUNS + 11'd2;
    counter_name = (kind == KIND_PARITY) ? "PARITY_ERRORS_C" : (kind == KIND_UNDERRUN) ? "UNDERRUNS_C" : "OVERRUNS_C";
    u_port_c.fault_until = (kind == KIND_PARITY) ? 1.0e15 : -1.0;

    // Clear the counter while the port is held, then count from there
    reg_write(counter_address, 32'h0);
    if (kind == KIND_OVERRUN) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_LOST_CROSSING])
        fail("STATUS[13] still set after a write to OVERRUNS_C");
    end
    good_pops = 0;
    parity_pops = 0;
    underrun_pops = 0;
    overrun_pops = 0;
    overrun_pop_cycle = -1;
    error_words = 0;
    counting = 1;
    counting_output = 1;

    // Release the port and wait for its pop schedule
    reg_write(ADDR_PORT_RESET, 32'h0);
    guard = 0;
    while (receiver_started[2] !== 1'b1) begin
      @(posedge CLK);
      guard++;
      if (guard > 3000)
        fail("port C never started its pop schedule after its soft reset");
    end
    if (kind == KIND_UNDERRUN)
      u_port_c.stop();
    wait_frames($urandom_range(10, 60));

    // Steer the soft reset write into the chosen frame phase
    start_edge = steer_port_reset(target_phase, sample_time);
    if (kind == KIND_OVERRUN) begin
      expected_overrun_cycle = cycle_at(sample_time) + write_delay;
      while (phase_of(expected_overrun_cycle) != 0)
        expected_overrun_cycle--;
      fork
        burst_port_c(expected_overrun_cycle);
      join_none
    end
    port_reset_at(start_edge, sample_time, 32'h4);
    if (reset_write_phase != target_phase)
      fail($sformatf("the PORT_RESET write was steered into frame phase %0d and took effect in phase %0d",
                     target_phase, reset_write_phase));
    wait_frames(4);
    counting = 0;
    if (receiver_started[2] !== 1'b0)
      fail("port C still runs its pop schedule after its soft reset");

    // Read the counter, which must hold every pop counted up to the soft reset
    reg_read(counter_address, value);
    reg_read(ADDR_STATUS, status);
    counting_output = 0;
    expected = (kind == KIND_PARITY) ? parity_pops : (kind == KIND_UNDERRUN) ? underrun_pops : overrun_pops;
    if ((kind != KIND_PARITY && parity_pops != 0) || (kind != KIND_UNDERRUN && underrun_pops != 0)
        || (kind != KIND_OVERRUN && overrun_pops != 0) || (kind == KIND_PARITY && good_pops != 0))
      fail($sformatf("port C pops by case: %0d normal, %0d parity, %0d underrun, %0d overrun, in a %s trial", good_pops,
                     parity_pops, underrun_pops, overrun_pops, kind_name(kind)));
    if (expected == 0)
      fail($sformatf("port C gave no %s pop before its soft reset", kind_name(kind)));
    if (value[15:0] != 16'(expected))
      fail($sformatf("%s reads %0d where %0d pops of port C had the %s case, soft reset in frame phase %0d%s",
                     counter_name, value[15:0], expected, kind_name(kind), reset_write_phase,
                     (kind == KIND_OVERRUN) ? $sformatf(", STATUS[13] %0d", status[STATUS_LOST_CROSSING]) : ""));
    if (error_words != expected)
      fail($sformatf("%0d output words carry the error bit where port C had %0d %s pops", error_words, expected,
                     kind_name(kind)));
    if (kind == KIND_OVERRUN) begin
      if (overrun_pops != 1 || overrun_pop_cycle != expected_overrun_cycle)
        fail($sformatf("the burst gave %0d overruns, in cycle %0d, where one in cycle %0d was planned",
                       overrun_pops, overrun_pop_cycle, expected_overrun_cycle));
      if (!status[STATUS_LOST_CROSSING])
        fail($sformatf("STATUS[13] is clear after the overrun of port C, soft reset in frame phase %0d",
                       reset_write_phase));
    end
    phases_seen[kind][reset_write_phase]++;
    note($sformatf("%s: soft reset in frame phase %0d, %s reads %0d, as counted", kind_name(kind),
                   reset_write_phase, counter_name, value[15:0]));

    // Put port C back on port A's numbering and clock
    if (kind == KIND_UNDERRUN)
      restart_port_c();
    renumber_port_c();
  endtask

  task automatic test_soft_reset_count();
    real phase;
    real phases [3];
    logic [31:0] value;
    int trials;
    int targets [$];
    string kinds;
    int soft_resets;
    soft_resets = 0;
    power_up();
    scoreboard.stop_checking();
    load_tables(2);

    // Run the three ports in phase, so that their crossings share a frame with every delay at 0
    phase = random_phase();
    phases = '{phase, phase, phase};
    start_ports(phases);
    repeat (70) @(posedge RING_CLK);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_frames(60);
    reg_read(ADDR_ALIGNED_TAGS, value);
    if (value[3] !== 1'b1 || value[7] !== 1'b1 || value[11] !== 1'b1 || value[2:0] != value[6:4]
        || value[2:0] != value[10:8])
      fail($sformatf("ALIGNED_TAGS reads 0x%03h, where three ports in phase share their tag", value[11:0]));
    reg_write(ADDR_TAG_MISMATCHES, 32'h0);

    // Hold port C in its soft reset, by a write that also measures the delay of a register write
    begin
      real sample_time;
      int start_edge;
      start_edge = steer_port_reset(0, sample_time);
      port_reset_at(start_edge, sample_time, 32'h4);
    end
    note($sformatf("running with delays 0, ALIGNED_TAGS 0x%03h, port C held in its soft reset", value[11:0]));

    if (!$value$plusargs("trials=%d", trials))
      trials = 2;
    if (!$value$plusargs("kinds=%s", kinds))
      kinds = "parity,underrun,overrun";
    for (int kind = 0; kind < 3; kind++) begin
      if (!name_listed(kind_name(kind), kinds))
        continue;
      for (int phase_index = 0; phase_index < 3; phase_index++)
        phases_seen[kind][phase_index] = 0;
      targets.delete();
      for (int trial = 0; trial < trials; trial++)
        for (int phase_index = 0; phase_index < 3; phase_index++)
          targets.push_back(phase_index);
      targets.shuffle();
      foreach (targets[index]) begin
        soft_reset_trial(kind, targets[index]);
        soft_resets++;
      end
      for (int phase_index = 0; phase_index < 3; phase_index++)
        if (phases_seen[kind][phase_index] == 0)
          fail($sformatf("no %s trial had its soft reset take effect in frame phase %0d", kind_name(kind),
                         phase_index));
      note($sformatf("%s trials: soft resets in frame phases 0, 1 and 2: %0d, %0d and %0d times", kind_name(kind),
                     phases_seen[kind][0], phases_seen[kind][1], phases_seen[kind][2]));
    end
    reg_read(ADDR_TAG_MISMATCHES, value);
    if (value[15:0] != 0)
      fail($sformatf("TAG_MISMATCHES reads %0d, so the output error bits did not come from port C alone",
                     value[15:0]));
    check_failures();
    $display("RESET FIFO PASS soft_reset_count: %0d soft resets (%s), each counter equal to the pops counted, in every frame phase",
             soft_resets, kinds);
  endtask

  // ring_reset_cut

  localparam int REGISTERS = 7;
  localparam int POOL_WORDS = 32;

  logic [10:0] register_address [REGISTERS];
  logic [31:0] register_mask [REGISTERS];
  string register_name [REGISTERS];
  logic [31:0] register_value [REGISTERS];
  logic [31:0] pool_value [3][POOL_WORDS];
  int pool_base;

  initial begin
    register_address = '{ADDR_CONTROL, ADDR_PORT_RESET, ADDR_DELAY_A, ADDR_DELAY_B, ADDR_DELAY_C, ADDR_OUT_SHIFT,
                         ADDR_GROUP_THRESHOLD};
    register_mask = '{32'h1, 32'h7, 32'hFF, 32'hFF, 32'hFF, 32'h7, 32'h7FFFFF};
    register_name = '{"CONTROL", "PORT_RESET", "DELAY_A", "DELAY_B", "DELAY_C", "OUT_SHIFT", "GROUP_THRESHOLD"};
  end

  // Length of the last decode and access of a request that was not cut
  bit cutting;
  real state_entered;
  real decode_length;
  real access_length;

  initial begin
    cutting = 0;
    decode_length = 0.0;
    access_length = 0.0;
    state_entered = 0.0;
    forever begin
      logic [2:0] previous;
      previous = bridge_state;
      @(bridge_state);
      if (!cutting && previous == BRIDGE_DECODE)
        decode_length = $realtime - state_entered;
      if (!cutting && previous == BRIDGE_ACCESS)
        access_length = $realtime - state_entered;
      state_entered = $realtime;
    end
  end

  // A cut moment inside a state of `length` ns: anywhere, just before the edge that ends it, or
  // beside one of its inner edges
  int cuts_near_end;

  function automatic real cut_offset(real length);
    int cycles;
    int pick;
    real edge_time;
    real distance;
    cycles = int'(length / clock_period);
    pick = $urandom_range(0, 9);
    distance = 0.02 + $urandom_range(0, 580) / 1000.0;
    if (pick < 4)
      return 0.02 + (length - 0.04) * $urandom_range(0, 10000) / 10000.0;
    if (pick < 7) begin
      cuts_near_end++;
      return length - distance;
    end
    edge_time = $urandom_range(0, cycles - 1) * clock_period;
    if (edge_time == 0.0 || $urandom_range(0, 1) == 1)
      return edge_time + distance;
    return edge_time - distance;
  endfunction

  // Send a request and pulse RING_RST_N for its minimum length `offset` ns into `state`
  int cut_sample_cycle;

  task automatic cut_request(ring_frame_t frame, logic [2:0] state, real offset);
    bit left_idle;
    if (u_ring_pin.frames.size() != 0 || u_ring_pin.in_frame)
      fail("the ring carried a frame before a cut request");
    fork
      u_ring_driver.send(frame, FRAME_BITS, 24, cut_sample_cycle);
    join_none
    left_idle = 0;
    while (bridge_state != state) begin
      @(bridge_state);
      if (bridge_state == BRIDGE_IDLE && left_idle)
        fail($sformatf("request %s never reached bridge state %0d", ring_string(frame), state));
      if (bridge_state != BRIDGE_IDLE)
        left_idle = 1;
    end
    cutting = 1;
    cut_request_name = $sformatf(", with RING_RST_N cut %0.3f ns into the bridge's %s state of %s", offset,
                                 (state == BRIDGE_DECODE) ? "decode" : "access", ring_string(frame));
    #(offset);
    RING_RST_N = 1'b0;
    #(200.0);
    RING_RST_N = 1'b1;
    wait (!u_ring_driver.busy);

    // Let RING_DIN idle for the 64 bits that the receiver needs after a reset
    repeat (70) @(posedge RING_CLK);
    cutting = 0;
    cut_request_name = "";
    if (u_ring_pin.frames.size() != 0 || u_ring_pin.in_frame)
      fail($sformatf("a frame left RING_DOUT for request %s, cut by RING_RST_N", ring_string(frame)));
  endtask

  function automatic logic [31:0] new_value(logic [31:0] old, logic [31:0] mask);
    logic [31:0] value;
    value = old;
    while ((value & mask) == (old & mask))
      value = $urandom & mask;
    return value;
  endfunction

  // Every register the cut requests write must hold its shadow value
  task automatic registers_expect(int target, logic [31:0] old, logic [31:0] written, output bit executed);
    executed = 0;
    for (int index = 0; index < REGISTERS; index++)
      requests[index] = ring_request(1'b0, 4'd0, register_address[index], 32'h0);
    ring_exchange(REGISTERS);
    for (int index = 0; index < REGISTERS; index++) begin
      logic [31:0] value;
      if (replies[index][49])
        fail($sformatf("read of %s refused: %s", register_name[index], ring_string(replies[index])));
      value = replies[index][33:2] & register_mask[index];
      if (index == target) begin
        if (value == (written & register_mask[index]))
          executed = 1;
        else if (value != old)
          fail($sformatf("%s reads 0x%0h after a cut write of 0x%0h, neither the old 0x%0h nor the new value",
                         register_name[index], value, written & register_mask[index], old));
        register_value[index] = value;
      end else if (value != register_value[index]) begin
        fail($sformatf("%s changed from 0x%0h to 0x%0h by a cut write of %s", register_name[index],
                       register_value[index], value, (target >= 0) ? register_name[target] : "a table word"));
      end
    end
  endtask

  // The cut table word, its two neighbours and the same word of the other tables
  task automatic table_words_expect(int port, int index, logic [31:0] old, logic [31:0] written,
                                    output bit executed);
    int checked_port [5];
    int checked_index [5];
    executed = 0;
    checked_port = '{port, port, port, (port + 1) % 3, (port + 2) % 3};
    checked_index = '{index - 1, index, index + 1, index, index};
    for (int read = 0; read < 5; read++)
      requests[read] = ring_request(1'b0, 4'd0, 11'(512 * checked_port[read] + pool_base + checked_index[read]), 32'h0);
    ring_exchange(5);
    for (int read = 0; read < 5; read++) begin
      logic [31:0] value;
      if (replies[read][49])
        fail($sformatf("table read refused: %s", ring_string(replies[read])));
      value = replies[read][33:2];
      if (read == 1) begin
        if (value == written)
          executed = 1;
        else if (value != old)
          fail($sformatf("table %s word 0x%03h reads 0x%08h after a cut write of 0x%08h, neither the old 0x%08h nor the new word",
                         port_name(port), pool_base + index, value, written, old));
        pool_value[port][index] = value;
      end else if (value != pool_value[checked_port[read]][checked_index[read]]) begin
        fail($sformatf("table %s word 0x%03h changed from 0x%08h to 0x%08h by a cut write of table %s word 0x%03h",
                       port_name(checked_port[read]), pool_base + checked_index[read],
                       pool_value[checked_port[read]][checked_index[read]], value, port_name(port), pool_base + index));
      end
    end
  endtask

  int executed_count [10];
  int lost_count [10];
  real offset_low [10];
  real offset_high [10];

  function automatic string kind_label(int kind);
    return (kind < REGISTERS) ? register_name[kind] : {"table ", port_name(kind - REGISTERS)};
  endfunction

  // Name of a request kind in +kinds=, such as delay_a or table_b
  function automatic string kind_key(int kind);
    return (kind < REGISTERS) ? register_name[kind].tolower() : {"table_", port_name(kind - REGISTERS).tolower()};
  endfunction

  task automatic cut_trial(int kind);
    real offset;
    bit executed;
    if (kind < REGISTERS) begin
      logic [31:0] old;
      logic [31:0] written;
      old = register_value[kind];
      written = new_value(old, register_mask[kind]);
      offset = cut_offset(decode_length);
      cut_request(ring_request(1'b1, 4'd0, register_address[kind], written), BRIDGE_DECODE, offset);
      registers_expect(kind, old, written, executed);
    end else begin
      int port;
      int index;
      logic [31:0] old;
      logic [31:0] written;
      port = kind - REGISTERS;

      // Tables take writes only while run is 0
      if (register_value[0][0]) begin
        reg_write(ADDR_CONTROL, 32'h0);
        register_value[0] = 32'h0;
      end
      index = $urandom_range(1, POOL_WORDS - 2);
      old = pool_value[port][index];
      written = new_value(old, 32'hFFFFFFFF);
      offset = cut_offset(access_length);
      cut_request(ring_request(1'b1, 4'd0, 11'(512 * port + pool_base + index), written), BRIDGE_ACCESS, offset);
      table_words_expect(port, index, old, written, executed);
    end
    if (executed)
      executed_count[kind]++;
    else
      lost_count[kind]++;
    if (offset < offset_low[kind])
      offset_low[kind] = offset;
    if (offset > offset_high[kind])
      offset_high[kind] = offset;
  endtask

  // Write a pool of table words beyond the codes' addresses, and every register under test
  task automatic write_pool();
    int pending_count;
    pool_base = 384 + $urandom_range(0, 128 - POOL_WORDS);
    pending_count = 0;
    for (int port = 0; port < 3; port++)
      for (int index = 0; index < POOL_WORDS; index++) begin
        pool_value[port][index] = $urandom;
        requests[pending_count] = ring_request(1'b1, 4'd0, 11'(512 * port + pool_base + index), pool_value[port][index]);
        pending_count++;
        if (pending_count == RING_BATCH) begin
          ring_exchange(pending_count);
          pending_count = 0;
        end
      end
    for (int index = 0; index < REGISTERS; index++) begin
      register_value[index] = (index == 0) ? 32'h0 : $urandom & register_mask[index];
      reg_write(register_address[index], register_value[index]);
    end
  endtask

  // Read back every pool word at the end
  task automatic pool_expect();
    for (int port = 0; port < 3; port++)
      for (int first = 0; first < POOL_WORDS; first += 8) begin
        for (int index = 0; index < 8; index++)
          requests[index] = ring_request(1'b0, 4'd0, 11'(512 * port + pool_base + first + index), 32'h0);
        ring_exchange(8);
        for (int index = 0; index < 8; index++)
          if (replies[index][49] || replies[index][33:2] != pool_value[port][first + index])
            fail($sformatf("table %s word 0x%03h reads %s at the end, where 0x%08h was expected", port_name(port),
                           pool_base + first + index, ring_string(replies[index]), pool_value[port][first + index]));
      end
  endtask

  task automatic test_ring_reset_cut();
    real phases [3];
    int kinds [$];
    string kind_list;
    int cuts;
    bit executed;
    if (!$value$plusargs("cuts=%d", cut_rounds))
      cut_rounds = 20;
    power_up();
    scoreboard.stop_checking();
    load_tables(2);
    for (int port = 0; port < 3; port++)
      phases[port] = random_phase();
    start_ports(phases);
    repeat (70) @(posedge RING_CLK);

    write_pool();
    if (decode_length <= 0.0 || access_length <= 0.0)
      fail("the bridge's decode and access states were not seen");
    note($sformatf("pool of table words at 0x%03h, bridge decode %0.0f cycles, access %0.0f cycle", pool_base,
                   decode_length / clock_period, access_length / clock_period));

    if (!$value$plusargs("kinds=%s", kind_list))
      kind_list = "";
    for (int kind = 0; kind < 10; kind++) begin
      executed_count[kind] = 0;
      lost_count[kind] = 0;
      offset_low[kind] = 1.0e9;
      offset_high[kind] = -1.0;
      if (kind_list == "" || name_listed(kind_key(kind), kind_list))
        kinds.push_back(kind);
    end
    if (kinds.size() == 0)
      fail({"+kinds=", kind_list, " names no request kind"});
    cuts_near_end = 0;
    cuts = 0;
    for (int round = 0; round < cut_rounds; round++) begin
      kinds.shuffle();
      foreach (kinds[index]) begin
        cut_trial(kinds[index]);
        cuts++;
      end
      check_failures();
      note($sformatf("round %0d of %0d: %0d cuts, every request done or dropped, no reply", round + 1, cut_rounds,
                     cuts));
    end

    // Read back every register and pool word
    if (register_value[0][0]) begin
      reg_write(ADDR_CONTROL, 32'h0);
      register_value[0] = 32'h0;
    end
    registers_expect(-1, 32'h0, 32'h0, executed);
    pool_expect();
    foreach (kinds[index])
      note($sformatf("%s: %0d cuts executed, %0d dropped, cut %0.3f to %0.3f ns into the state",
                     kind_label(kinds[index]), executed_count[kinds[index]], lost_count[kinds[index]],
                     offset_low[kinds[index]], offset_high[kinds[index]]));
    check_failures();
    $display("RESET FIFO PASS ring_reset_cut: %0d cuts by RING_RST_N, %0d of them under 0.6 ns before the edge that ends the state, every strobe on a CLK edge",
             cuts, cuts_near_end);
  endtask

  // ring_reset_stopped

  // Ways to restart CLK after the RING_RST_N pulse
  localparam int RESTART_EARLY = 0;
  localparam int RESTART_TRAFFIC = 1;
  localparam int RESTART_AIMED = 2;

  localparam int LOCATIONS = REGISTERS + 3 * POOL_WORDS;
  localparam int TRAFFIC_LIMIT = 8;

  // A frame that completes from the RING_RST_N fall until this long after the first CLK edge of
  // the restart may be dropped, since the CLK half takes the reset only at those edges
  localparam real LOSS_WINDOW = 500.0;

  // Requests the core half took, counted at each move of the bridge from idle to decode
  int captures;

  initial begin
    captures = 0;
    forever begin
      logic [2:0] previous;
      previous = bridge_state;
      @(bridge_state);
      if (previous == BRIDGE_IDLE && bridge_state == BRIDGE_DECODE)
        captures++;
    end
  end

  // Tracked words: the seven registers, then the pool words of tables A, B and C
  function automatic logic [10:0] location_address(int location);
    int word;
    if (location < REGISTERS)
      return register_address[location];
    word = location - REGISTERS;
    return 11'(512 * (word / POOL_WORDS) + pool_base + word % POOL_WORDS);
  endfunction

  function automatic logic [31:0] location_mask(int location);
    return (location < REGISTERS) ? register_mask[location] : 32'hFFFFFFFF;
  endfunction

  function automatic logic [31:0] location_value(int location);
    int word;
    if (location < REGISTERS)
      return register_value[location];
    word = location - REGISTERS;
    return pool_value[word / POOL_WORDS][word % POOL_WORDS];
  endfunction

  function automatic void location_set(int location, logic [31:0] value);
    int word;
    if (location < REGISTERS) begin
      register_value[location] = value & register_mask[location];
    end else begin
      word = location - REGISTERS;
      pool_value[word / POOL_WORDS][word % POOL_WORDS] = value;
    end
  endfunction

  function automatic string location_name(int location);
    int word;
    if (location < REGISTERS)
      return register_name[location];
    word = location - REGISTERS;
    return $sformatf("table %s word 0x%03h", port_name(word / POOL_WORDS), pool_base + word % POOL_WORDS);
  endfunction

  // Traffic of one trial, in the order sent
  ring_frame_t traffic_frames [TRAFFIC_LIMIT];
  int traffic_location [TRAFFIC_LIMIT];
  logic [31:0] traffic_reply_data [TRAFFIC_LIMIT];
  int traffic_sample_cycle [TRAFFIC_LIMIT];
  real traffic_stop_time [TRAFFIC_LIMIT];
  int traffic_count;
  int aimed_index;

  // Restart plan and events of one trial
  int restart_mode;
  bit restart_in_pulse;
  real restart_delay;
  real pulse_time;
  real traffic_time;
  bit ring_pulsed;
  bit ring_released;
  bit traffic_started;
  bit clock_restarted;
  real restart_time;
  int restart_ring_cycle;
  bit aimed_held;
  string restart_text;

  function automatic string restart_name(int mode);
    case (mode)
      RESTART_EARLY: return "early";
      RESTART_TRAFFIC: return "traffic";
      default: return "aimed";
    endcase
  endfunction

  // Forwarded frames to tracked words with new values, and for some trials requests for this chip
  // at other tracked words. In an aimed trial the requests come after the aimed frame, so that
  // nothing holds the traffic before it.
  task automatic plan_traffic(int mode, bit with_requests);
    bit used [LOCATIONS];
    int kind [TRAFFIC_LIMIT];
    int forwarded;
    int requested;
    int fixed;
    forwarded = $urandom_range(3, 5);
    requested = with_requests ? $urandom_range(1, 2) : 0;
    traffic_count = forwarded + requested;
    aimed_index = (mode == RESTART_AIMED) ? $urandom_range(0, forwarded - 1) : -1;
    fixed = aimed_index + 1;
    for (int index = 0; index < traffic_count; index++)
      kind[index] = (index < forwarded) ? 0 : 1;

    // Shuffle the kinds after the fixed head
    for (int index = traffic_count - 1; index > fixed; index--) begin
      int other;
      int swap;
      other = $urandom_range(fixed, index);
      swap = kind[index];
      kind[index] = kind[other];
      kind[other] = swap;
    end
    for (int location = 0; location < LOCATIONS; location++)
      used[location] = 0;
    for (int index = 0; index < traffic_count; index++) begin
      int location;
      logic [31:0] value;
      location = $urandom_range(0, LOCATIONS - 1);
      while (used[location] || (kind[index] == 1 && location == 0))
        location = $urandom_range(0, LOCATIONS - 1);
      used[location] = 1;
      traffic_location[index] = location;
      value = new_value(location_value(location), location_mask(location));
      if (kind[index] == 0) begin
        traffic_frames[index] = ring_request(1'b1, 4'($urandom_range(1, 15)), location_address(location), value);
        traffic_reply_data[index] = 32'h0;
      end else if ($urandom_range(0, 9) < 7) begin
        traffic_frames[index] = ring_request(1'b1, 4'd0, location_address(location), value);
        traffic_reply_data[index] = value;
      end else begin
        traffic_frames[index] = ring_request(1'b0, 4'd0, location_address(location), 32'h0);
        traffic_reply_data[index] = location_value(location);
      end
    end
  endtask

  function automatic int replies_queued();
    int count;
    count = 0;
    foreach (u_ring_pin.frames[index])
      if (u_ring_pin.frames[index].frame[51])
        count++;
    return count;
  endfunction

  // Wait for the reply to a request for this chip, or until CLK has run long enough since both the
  // stop bit and the restart that no reply will come
  task automatic wait_stopped_reply(int index, int replies_before);
    int guard;
    guard = 0;
    while (replies_queued() == replies_before) begin
      if (clock_restarted && !u_ring_pin.in_frame && u_ring_driver.cycle > traffic_sample_cycle[index] + 40
          && u_ring_driver.cycle > restart_ring_cycle + 40)
        break;
      @(posedge RING_CLK);
      guard++;
      if (guard > 5000)
        fail($sformatf("no end to the wait for a reply to %s", ring_string(traffic_frames[index])));
    end
  endtask

  // Send the traffic 24 idle bits apart, each request for this chip only after its reply
  task automatic send_stopped_traffic();
    for (int index = 0; index < traffic_count; index++) begin
      int sample_cycle;
      int replies_before;
      replies_before = replies_queued();
      u_ring_driver.send(traffic_frames[index], FRAME_BITS, 24, sample_cycle);
      traffic_sample_cycle[index] = sample_cycle;
      traffic_stop_time[index] = ring_start + (sample_cycle - 1) * RING_PERIOD;
      if (traffic_frames[index][48:45] == 4'd0)
        wait_stopped_reply(index, replies_before);
    end
  endtask

  // Release CLK at the planned moment. An aimed restart comes within 66 ns after the ring edge
  // that follows the aimed frame's stop bit, while a chip that forwards the frame holds it whole
  // in its transmit register, so that its third CLK edge still falls inside that ring cycle.
  task automatic restart_clock();
    case (restart_mode)
      RESTART_EARLY: begin
        if (restart_in_pulse)
          wait (ring_pulsed);
        else
          wait (ring_released);
        #(restart_delay);
      end
      RESTART_TRAFFIC: begin
        wait (traffic_started);
        #(restart_delay);
      end
      default: begin
        int guard;
        real taken_edge;
        wait (traffic_started);
        guard = 0;
        while (traffic_sample_cycle[aimed_index] < 0) begin
          @(posedge RING_CLK);
          guard++;
          if (guard > 3000)
            fail("the aimed frame was never sent");
        end
        taken_edge = ring_start + traffic_sample_cycle[aimed_index] * RING_PERIOD;
        #(taken_edge + 1.0 + restart_delay - $realtime);
        aimed_held = transmit_shift === ring_forward(traffic_frames[aimed_index]);
      end
    endcase
    clock_held = 1'b0;
    @(posedge CLK);
    restart_time = $realtime;
    restart_ring_cycle = u_ring_driver.cycle;
    clock_restarted = 1;
  endtask

  function automatic bit loss_allowed(int index);
    return traffic_stop_time[index] >= pulse_time && traffic_stop_time[index] <= restart_time + LOSS_WINDOW;
  endfunction

  function automatic ring_frame_t expected_output(int index);
    if (traffic_frames[index][48:45] != 4'd0)
      return ring_forward(traffic_frames[index]);
    return ring_reply(traffic_frames[index], 1'b0, traffic_reply_data[index]);
  endfunction

  // A forwarded frame must be exact. A reply must carry the written data, or the value held,
  // which for a register counts only within its field.
  function automatic bit output_matches(int index, ring_frame_t frame);
    ring_frame_t expected;
    logic [31:0] mask;
    expected = expected_output(index);
    if (traffic_frames[index][48:45] != 4'd0 || traffic_frames[index][50])
      return frame == expected;
    mask = location_mask(traffic_location[index]);
    return frame[52:34] == expected[52:34] && frame[0] == 1'b1 && ring_parity_ok(frame)
           && (frame[33:2] & mask) == (expected[33:2] & mask);
  endfunction

  // Stop bits after the first CLK edge of a restart: the latest of a frame dropped, the earliest
  // of a frame taken
  real latest_drop;
  real earliest_taken;
  int dropped_held;

  function automatic void note_stop(int index, bit taken);
    real after;
    after = traffic_stop_time[index] - restart_time;
    if (after < 0.0) begin
      if (!taken)
        dropped_held++;
    end else if (!taken && after > latest_drop) begin
      latest_drop = after;
    end else if (taken && after < earliest_taken) begin
      earliest_taken = after;
    end
  endfunction

  // Match every frame seen at RING_DOUT against the traffic in order. A frame sent may be missing
  // only where it completed inside the loss window.
  task automatic check_stopped_output(output int forwarded, output int answered, output int lost);
    int next;
    forwarded = 0;
    answered = 0;
    lost = 0;
    next = 0;
    while (u_ring_pin.frames.size() != 0) begin
      ring_seen_t seen;
      seen = u_ring_pin.frames.pop_front();
      while (next < traffic_count && !output_matches(next, seen.frame)) begin
        if (!loss_allowed(next))
          fail($sformatf("RING_DOUT sent %s where %s was due for %s, %s", ring_string(seen.frame),
                         ring_string(expected_output(next)), ring_string(traffic_frames[next]), restart_text));
        note_stop(next, 0);
        lost++;
        next++;
      end
      if (next == traffic_count)
        fail($sformatf("RING_DOUT sent %s, which forwards or answers no frame sent to the chip, %s",
                       ring_string(seen.frame), restart_text));
      if (traffic_frames[next][48:45] != 4'd0) begin
        if (seen.start_cycle < traffic_sample_cycle[next] || seen.start_cycle - traffic_sample_cycle[next] > 16)
          fail($sformatf("forwarded frame began %0d ring cycles after the stop bit of %s",
                         seen.start_cycle - traffic_sample_cycle[next], ring_string(traffic_frames[next])));
        forwarded++;
      end else begin
        if (traffic_frames[next][50])
          location_set(traffic_location[next], traffic_reply_data[next]);
        answered++;
      end
      note_stop(next, 1);
      next++;
    end
    for (; next < traffic_count; next++) begin
      if (!loss_allowed(next))
        fail($sformatf("nothing left RING_DOUT for %s, whose stop bit came %0.1f ns after the first CLK edge of the restart, %s",
                       ring_string(traffic_frames[next]), traffic_stop_time[next] - restart_time, restart_text));
      note_stop(next, 0);
      lost++;
    end
  endtask

  // Read back the registers and the pool words that the trial named
  task automatic stopped_readback(int trial);
    int count;
    int location [TRAFFIC_LIMIT];
    for (int index = 0; index < REGISTERS; index++)
      requests[index] = ring_request(1'b0, 4'd0, register_address[index], 32'h0);
    ring_exchange(REGISTERS);
    for (int index = 0; index < REGISTERS; index++) begin
      logic [31:0] value;
      if (replies[index][49])
        fail($sformatf("read of %s refused: %s", register_name[index], ring_string(replies[index])));
      value = replies[index][33:2] & register_mask[index];
      if (value != register_value[index])
        fail($sformatf("%s reads 0x%0h after trial %0d, where 0x%0h was written by the last request answered, %s",
                       register_name[index], value, trial, register_value[index], restart_text));
    end
    count = 0;
    for (int index = 0; index < traffic_count; index++)
      if (traffic_location[index] >= REGISTERS) begin
        location[count] = traffic_location[index];
        requests[count] = ring_request(1'b0, 4'd0, location_address(location[count]), 32'h0);
        count++;
      end
    if (count != 0)
      ring_exchange(count);
    for (int index = 0; index < count; index++)
      if (replies[index][49] || replies[index][33:2] != location_value(location[index]))
        fail($sformatf("%s reads %s after trial %0d, where 0x%08h was written by the last request answered, %s",
                       location_name(location[index]), ring_string(replies[index]), trial,
                       location_value(location[index]), restart_text));
  endtask

  int stopped_forwarded;
  int stopped_answered;
  int stopped_lost;
  int stopped_held;
  int restarts_done [3];

  task automatic stopped_trial(int trial, int trials, int mode, bit with_requests);
    real pulse_length;
    int captures_before;
    int captures_taken;
    int forwarded;
    int answered;
    int lost;
    int guard;
    plan_traffic(mode, with_requests);

    // One read where needed, so that the core half's acknowledge toggle is 1 at the stop
    if (acknowledge_toggle !== 1'b1) begin
      logic [31:0] value;
      reg_read(register_address[1], value);
      if ((value & register_mask[1]) != register_value[1])
        fail($sformatf("PORT_RESET reads 0x%0h before trial %0d, where 0x%0h was written", value, trial,
                       register_value[1]));
    end
    if (acknowledge_toggle !== 1'b1)
      fail($sformatf("the core half's acknowledge toggle reads %b before trial %0d", acknowledge_toggle, trial));
    if (u_ring_pin.frames.size() != 0 || u_ring_pin.in_frame || u_ring_driver.busy)
      fail("the ring carried a frame before a trial");

    // Plan the pulse and the restart
    pulse_length = 200.0 + $urandom_range(0, 300000) / 1000.0;
    restart_mode = mode;
    restart_in_pulse = 0;
    case (mode)
      RESTART_EARLY: begin
        restart_in_pulse = $urandom_range(0, 2) == 0;
        restart_delay = restart_in_pulse ? 5.0 + (pulse_length - 10.0) * $urandom_range(0, 10000) / 10000.0
                                         : 66.0 * RING_PERIOD * $urandom_range(0, 10000) / 10000.0;
      end
      RESTART_TRAFFIC:
        restart_delay = (77 * traffic_count - 24) * RING_PERIOD * $urandom_range(0, 10000) / 10000.0;
      default:
        restart_delay = (RING_PERIOD - 1.0 - 4.0 * clock_period) * $urandom_range(0, 10000) / 10000.0;
    endcase
    ring_pulsed = 0;
    ring_released = 0;
    traffic_started = 0;
    clock_restarted = 0;
    aimed_held = 0;
    for (int index = 0; index < traffic_count; index++)
      traffic_sample_cycle[index] = -1;

    // Stop CLK at a random point, low
    #($urandom_range(0, 2000000) / 1000.0);
    u_output.enabled = 0;
    captures_before = captures;
    clock_held = 1'b1;
    if (CLK === 1'b1)
      @(negedge CLK);
    cut_request_name = $sformatf(", in trial %0d with CLK stopped", trial);
    fork
      restart_clock();
    join_none

    // Pulse RING_RST_N with CLK held low
    #(20.0 + $urandom_range(0, 480000) / 1000.0);
    RING_RST_N = 1'b0;
    pulse_time = $realtime;
    ring_pulsed = 1;
    #(pulse_length);
    RING_RST_N = 1'b1;
    ring_released = 1;

    // Let the receiver see its 66 idle edges, then send the traffic
    repeat (66) @(posedge RING_CLK);
    traffic_time = $realtime;
    traffic_started = 1;
    send_stopped_traffic();
    guard = 0;
    while (!clock_restarted) begin
      @(posedge RING_CLK);
      guard++;
      if (guard > 2000)
        fail("CLK was never restarted");
    end
    case (mode)
      RESTART_EARLY:
        restart_text = restart_in_pulse ? $sformatf("CLK restarted %0.1f ns into a RING_RST_N pulse of %0.1f ns",
                                                    restart_time - pulse_time, pulse_length)
                                        : $sformatf("CLK restarted %0.1f ns after the RING_RST_N release, before the ring recovered",
                                                    restart_time - pulse_time - pulse_length);
      RESTART_TRAFFIC:
        restart_text = $sformatf("CLK restarted %0.1f ns into the traffic", restart_time - traffic_time);
      default:
        restart_text = $sformatf("CLK restarted %0.1f ns after the stop bit of frame %0d, %s", restart_time
                                 - traffic_stop_time[aimed_index], aimed_index,
                                 aimed_held ? "held whole in the transmit register" : "which the chip did not take");
    endcase
    repeat (80) @(posedge RING_CLK);
    while (u_ring_pin.in_frame)
      @(posedge RING_CLK);
    check_failures();

    // Check what left the chip, what it holds and what its core half took
    check_stopped_output(forwarded, answered, lost);
    captures_taken = captures - captures_before;
    cut_request_name = "";
    u_output.enabled = 1;
    stopped_readback(trial);
    if (captures_taken != answered)
      fail($sformatf("the core half took %0d requests in trial %0d, where the chip answered %0d, %s",
                     captures_taken, trial, answered, restart_text));
    stopped_forwarded += forwarded;
    stopped_answered += answered;
    stopped_lost += lost;
    if (aimed_held)
      stopped_held++;
    restarts_done[mode]++;
    note($sformatf("trial %0d of %0d (%s): %s, %0d frames forwarded, %0d requests answered, %0d frames dropped",
                   trial, trials, restart_name(mode), restart_text, forwarded, answered, lost));
  endtask

  task automatic test_ring_reset_stopped();
    int trials;
    string restart_list;
    int modes [$];
    int plan [$];
    int requests_made;
    if (!$value$plusargs("trials=%d", trials))
      trials = 18;
    if (!$value$plusargs("restarts=%s", restart_list))
      restart_list = "early,traffic,aimed";
    for (int mode = 0; mode < 3; mode++)
      if (name_listed(restart_name(mode), restart_list))
        modes.push_back(mode);
    if (modes.size() == 0)
      fail({"+restarts=", restart_list, " names no restart; they are early, traffic and aimed"});

    // Bring the chip up as ring_reset_cut does, with the ports stopped
    power_up();
    scoreboard.stop_checking();
    load_tables(2);
    write_pool();
    requests_made = 9 * 2 + 3 * POOL_WORDS + REGISTERS;
    if (acknowledge_toggle !== 1'b1) begin
      logic [31:0] value;
      reg_read(register_address[1], value);
      requests_made++;
    end
    if (acknowledge_toggle !== 1'b1)
      fail($sformatf("the core half's acknowledge toggle reads %b after %0d requests", acknowledge_toggle,
                     requests_made));
    note($sformatf("pool of table words at 0x%03h, acknowledge toggle 1 after %0d requests", pool_base,
                   requests_made));

    // Mix every restart kind, with and without requests for this chip, in random order
    for (int trial = 0; trial < trials; trial++)
      plan.push_back(2 * modes[trial % modes.size()] + (trial / modes.size()) % 2);
    plan.shuffle();
    stopped_forwarded = 0;
    stopped_answered = 0;
    stopped_lost = 0;
    stopped_held = 0;
    restarts_done = '{0, 0, 0};
    latest_drop = -1.0;
    earliest_taken = 1.0e9;
    dropped_held = 0;
    foreach (plan[index])
      stopped_trial(index + 1, trials, plan[index] / 2, plan[index] % 2);

    // Read back every register and pool word
    traffic_count = 0;
    restart_text = "at the end";
    stopped_readback(0);
    pool_expect();
    check_failures();
    note($sformatf("%0d frames dropped with CLK held and %0d after a restart%s", dropped_held, stopped_lost - dropped_held,
                   (latest_drop >= 0.0) ? $sformatf(", the latest with its stop bit %0.1f ns after the first CLK edge", latest_drop) : ""));
    if (earliest_taken < 1.0e9)
      note($sformatf("the earliest frame taken after a restart had its stop bit %0.1f ns after the first CLK edge",
                     earliest_taken));
    $display("RESET FIFO PASS ring_reset_stopped: %0d trials with CLK held through RING_RST_N (%0d early, %0d in traffic, %0d aimed, %0d of them at a frame held whole), %0d frames forwarded, %0d requests answered, %0d frames dropped before the bridge was back, every strobe on a CLK edge",
             trials, restarts_done[0], restarts_done[1], restarts_done[2], stopped_held, stopped_forwarded,
             stopped_answered, stopped_lost);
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
    u_output.clock_period = clock_period;
    u_output.half_period = 1.5 * clock_period;
  endtask

  // Test selection
  initial begin
    string name;
    #(0.5);
    if (!$value$plusargs("test=%s", name))
      name = "";
    test_name = name;

    // Seed this process too, since every process draws from its own generator
    void'($urandom(seed + 1000));
    setup();
    note($sformatf("seed %0d, CLK period %0.4f ns", seed, clock_period));
    if (!PROBES && name != "fifo_depth" && name != "run_reply")
      fail({"+test=", name, " reads signals inside the chip, so it needs RESET_FIFO_PROBES defined"});
    case (name)
      "fifo_depth": test_fifo_depth();
      "run_reply": test_run_reply();
      "soft_reset_count": test_soft_reset_count();
      "ring_reset_cut": test_ring_reset_cut();
      "ring_reset_stopped": test_ring_reset_stopped();
      default: fail({"unknown or missing +test=", name,
                     "; the runs are fifo_depth, run_reply, soft_reset_count, ring_reset_cut and ring_reset_stopped"});
    endcase

    // The sign-off's bench check takes this line, as the last, for a pass
    $display("BENCH PASS");
    $finish;
  end

endmodule
