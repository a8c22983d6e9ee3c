// Unknown-value test of the chip netlist

`timescale 1ns / 10fs

module tcc_xprop_tb;

  localparam real CLK_PERIOD = 8.3167;
  localparam real PORT_PERIOD = 24.9501;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_MINIMUM = 200.0;
  localparam int RESET_EXTRA_CYCLES = 6;
  localparam real START_LIMIT_CYCLES = 3.0;
  localparam real PORT_DATA_DELAY = 2.0;
  localparam logic [31:0] IDLE_WORD = 32'h001F_C07F;
  localparam int REPORT_LIMIT = 10;

  // Pins
  logic CLK;
  logic RST_N;
  logic RING_RST_N;
  logic RING_CLK;
  logic RING_DIN;
  logic TEST_MODE;
  logic SCAN_EN;
  logic BIST_MODE;
  logic [2:0] port_clock;
  logic [12:0] port_data [3];
  wire RING_DOUT;
  wire OUT_CLK;
  wire [15:0] OUT_DATA;

  tcc_chip dut (
    .CLK(CLK),
    .RST_N(RST_N),
    .RING_RST_N(RING_RST_N),
    .A_CLK(port_clock[0]),
    .B_CLK(port_clock[1]),
    .C_CLK(port_clock[2]),
    .A_DATA(port_data[0]),
    .B_DATA(port_data[1]),
    .C_DATA(port_data[2]),
    .RING_CLK(RING_CLK),
    .RING_DIN(RING_DIN),
    .RING_DOUT(RING_DOUT),
    .OUT_CLK(OUT_CLK),
    .OUT_DATA(OUT_DATA),
    .TEST_MODE(TEST_MODE),
    .SCAN_EN(SCAN_EN),
    .BIST_MODE(BIST_MODE)
  );

  // Check state
  bit in_reset;
  bit released;
  bit words_started;
  int failures;
  int reset_failures;
  string first_failure;
  realtime release_time;
  realtime first_rise_time;
  int clock_edges;
  int out_rises;
  int out_falls;

  function automatic void flag(string what);
    failures++;
    if (failures == 1)
      first_failure = $sformatf("%s at %0.3f ns", what, $realtime);
    if (failures <= REPORT_LIMIT)
      $display("xprop: %s at %0.3f ns", what, $realtime);
  endfunction

  // Static pins
  initial begin
    TEST_MODE = 1'b0;
    SCAN_EN = 1'b0;
    BIST_MODE = 1'b0;
    RING_DIN = 1'b0;
  end

  // Core and ring clocks, each from a random phase
  initial begin
    CLK = 1'b0;
    #($urandom_range(1, 999) * CLK_PERIOD / 1000.0);
    forever begin
      CLK = ~CLK;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    RING_CLK = 1'b0;
    #($urandom_range(1, 999) * RING_PERIOD / 1000.0);
    forever begin
      RING_CLK = ~RING_CLK;
      #(RING_PERIOD / 2.0);
    end
  end

  // Port clocks with random known half-words
  for (genvar port = 0; port < 3; port++) begin : g_port
    initial begin
      port_clock[port] = 1'b0;
      port_data[port] = '0;
      #($urandom_range(1, 999) * PORT_PERIOD / 1000.0);
      forever begin
        port_clock[port] = ~port_clock[port];
        #(PORT_DATA_DELAY);
        port_data[port] = 13'($urandom);
        #(PORT_PERIOD / 2.0 - PORT_DATA_DELAY);
      end
    end
  end

  // Reset values while RST_N is low
  // "Reset & X-Checking Drills", Drill 1: these carry no disable clause, since it would
  // switch them off for the whole reset they check. The pins are sampled at CLK edges only.
  a_reset_out_clk: assert property (@(edge CLK) in_reset |-> OUT_CLK === 1'b0)
    else flag($sformatf("OUT_CLK is %b during reset", $sampled(OUT_CLK)));

  a_reset_out_data: assert property (@(edge CLK) in_reset |-> OUT_DATA === 16'h0000)
    else flag($sformatf("OUT_DATA is %h during reset", $sampled(OUT_DATA)));

  a_reset_ring_dout: assert property (@(edge CLK) in_reset |-> RING_DOUT === 1'b0)
    else flag($sformatf("RING_DOUT is %b during reset", $sampled(RING_DOUT)));

  // Known outputs at every CLK edge after the release
  // "Reset & X-Checking Drills", Drill 2, continuous form. Each pin is tested on its own so
  // that the report names it.
  a_known_out_clk: assert property (@(edge CLK) disable iff (!released) !$isunknown(OUT_CLK))
    else flag($sformatf("OUT_CLK is %b at a CLK edge", $sampled(OUT_CLK)));

  a_known_out_data: assert property (@(edge CLK) disable iff (!released) !$isunknown(OUT_DATA))
    else flag($sformatf("OUT_DATA is %h at a CLK edge", $sampled(OUT_DATA)));

  a_known_ring_dout: assert property (@(edge CLK) disable iff (!released) !$isunknown(RING_DOUT))
    else flag($sformatf("RING_DOUT is %b at a CLK edge", $sampled(RING_DOUT)));

  // Known outputs at every OUT_CLK edge
  // The sampled value is the one just before the edge, which is the half-word that a
  // receiver takes there.
  a_edge_out_data: assert property (@(edge OUT_CLK) disable iff (!released) !$isunknown(OUT_DATA))
    else flag($sformatf("OUT_DATA is %h at an OUT_CLK edge", $sampled(OUT_DATA)));

  a_edge_ring_dout: assert property (@(edge OUT_CLK) disable iff (!released) !$isunknown(RING_DOUT))
    else flag($sformatf("RING_DOUT is %b at an OUT_CLK edge", $sampled(RING_DOUT)));

  // Idle words and an idle ring line, since no table, register or frame is written
  a_idle_high: assert property (@(negedge OUT_CLK) words_started |-> OUT_DATA === IDLE_WORD[31:16])
    else flag($sformatf("OUT_DATA is %h at an OUT_CLK fall, not the idle half %h",
                        $sampled(OUT_DATA), IDLE_WORD[31:16]));

  a_idle_low: assert property (@(posedge OUT_CLK) words_started |-> OUT_DATA === IDLE_WORD[15:0])
    else flag($sformatf("OUT_DATA is %h at an OUT_CLK rise, not the idle half %h",
                        $sampled(OUT_DATA), IDLE_WORD[15:0]));

  a_idle_ring: assert property (@(edge CLK) disable iff (!released) RING_DOUT === 1'b0)
    else flag($sformatf("RING_DOUT is %b with no frame sent", $sampled(RING_DOUT)));

  // Known clock gate enables from the first CLK edge of the reset on
  // The enables decode registers with an asynchronous reset, so they are known as soon as
  // RST_N is low. Each gate is sampled at its own CLK pin, just before the edge.
  `include "tcc_xprop_gates.svh"

  int gate_edges [GATE_COUNT];
  int gate_unknown [GATE_COUNT];
  bit gate_opened [GATE_COUNT];

  for (genvar gate = 0; gate < GATE_COUNT; gate++) begin : g_gate
    a_known_enable: assert property (@(edge gate_clock[gate])
                                     (in_reset || released) |-> !$isunknown(gate_enable[gate]))
      else begin
        gate_unknown[gate]++;
        flag($sformatf("clock gate %s enable is %b", gate_name(gate), $sampled(gate_enable[gate])));
      end

    always @(edge gate_clock[gate])
      if (released) begin
        gate_edges[gate]++;
        if ($sampled(gate_enable[gate]) === 1'b1)
          gate_opened[gate] = 1'b1;
      end
  end

`ifdef XPROP_WATCH
  // Watch one internal register of the netlist as well, from the first CLK
  // edge of the reset on
  always @(posedge CLK)
    if ((in_reset || released) && $isunknown(`XPROP_WATCH))
      flag($sformatf("the watched register is %b", `XPROP_WATCH));
`endif

  // Count edges after the release
  always @(edge CLK)
    if (released)
      clock_edges++;

  always @(posedge OUT_CLK)
    if (released && OUT_CLK === 1'b1) begin
      out_rises++;
      if (out_rises == 1)
        first_rise_time = $realtime;
      words_started = 1'b1;
    end

  always @(negedge OUT_CLK)
    if (released && OUT_CLK === 1'b0)
      out_falls++;

  // Reset, release and run
  initial begin
    int cycles;
    real release_at;
    real start_cycles;
    int expected_rises;
    int gates_quiet;
    int gates_unknown;
    int gates_opened;
    int fewest_edges;

    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 600;
    release_at = RESET_MINIMUM + RESET_EXTRA_CYCLES * CLK_PERIOD;

    RST_N = 1'b0;
    RING_RST_N = 1'b0;
    $display("xprop: RST_N and RING_RST_N low, release at %0.3f ns", release_at);
    $display("xprop: %0d clock gates watched", GATE_COUNT);
`ifdef XPROP_WATCH
    $display("xprop: one internal register watched as well");
`endif

    // Judge the reset values from one CLK period on, because every flop starts unknown
    #(CLK_PERIOD);
    in_reset = 1'b1;
    #(release_at - $realtime);
    in_reset = 1'b0;
    reset_failures = failures;
    $display("xprop: reset values checked from %0.3f ns, %0d failures", CLK_PERIOD, failures);

    RST_N = 1'b1;
    RING_RST_N = 1'b1;
    release_time = $realtime;
    released = 1'b1;
    $display("xprop: resets released at %0.3f ns", release_time);

    for (int block = 1; block * 100 <= cycles; block++) begin
      #(100 * CLK_PERIOD);
      $display("xprop: %0d CLK cycles after release, %0d OUT_CLK rises, %0d failures",
               block * 100, out_rises, failures);
    end
    #((cycles % 100) * CLK_PERIOD);

    // OUT_CLK start and toggling
    expected_rises = cycles / 3 - 2;
    if (out_rises == 0) begin
      flag("OUT_CLK never rose after the release");
    end else begin
      start_cycles = (first_rise_time - release_time) / CLK_PERIOD;
      $display("xprop: OUT_CLK first rose %0.2f CLK cycles after the release", start_cycles);
      if (start_cycles > START_LIMIT_CYCLES)
        flag($sformatf("OUT_CLK started %0.2f CLK cycles after the release, more than %0.0f",
                       start_cycles, START_LIMIT_CYCLES));
    end
    if (out_rises < expected_rises || out_falls < expected_rises)
      flag($sformatf("OUT_CLK rose %0d and fell %0d times in %0d CLK cycles, fewer than %0d",
                     out_rises, out_falls, cycles, expected_rises));

    // Clock gates that never saw an edge, and those with unknown enables
    gates_quiet = 0;
    gates_unknown = 0;
    gates_opened = 0;
    fewest_edges = clock_edges;
    for (int gate = 0; gate < GATE_COUNT; gate++) begin
      if (gate_edges[gate] == 0) begin
        gates_quiet++;
        flag($sformatf("clock gate %s saw no CLK edge after the release", gate_name(gate)));
      end
      if (gate_unknown[gate] > 0) begin
        gates_unknown++;
        $display("xprop: clock gate %s enable unknown at %0d CLK edges", gate_name(gate),
                 gate_unknown[gate]);
      end
      if (gate_opened[gate])
        gates_opened++;
      if (gate_edges[gate] < fewest_edges)
        fewest_edges = gate_edges[gate];
    end

    $display("xprop: %0d CLK edges and %0d OUT_CLK edges sampled after the release",
             clock_edges, out_rises + out_falls);
    $display("xprop: %0d clock gates watched, at least %0d edges each after the release, %0d enabled at some edge, %0d with an unknown enable, %0d never clocked",
             GATE_COUNT, fewest_edges, gates_opened, gates_unknown, gates_quiet);
    $display("xprop: failures: %0d during reset, %0d after the release",
             reset_failures, failures - reset_failures);
    if (failures == 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL %s (%0d failures)", first_failure, failures);
    $finish;
  end

endmodule
