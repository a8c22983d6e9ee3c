// Clock gates in scan shift

`timescale 1ns / 1ps

module tcc_scan_enable_tb;

  import tcc_gate_check_pkg::*;

  // Pins
  logic CLK;
  logic RST_N;
  logic RING_RST_N;
  logic A_CLK;
  logic B_CLK;
  logic C_CLK;
  logic [12:0] A_DATA;
  logic [12:0] B_DATA;
  logic [12:0] C_DATA;
  logic RING_CLK;
  logic RING_DIN;
  wire RING_DOUT;
  wire OUT_CLK;
  wire [15:0] OUT_DATA;
  logic TEST_MODE;
  logic SCAN_EN;
  logic BIST_MODE;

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

  // Run settings
  // The tester's shift clock is 40 ns, so the bench's usual +period_ns is not used here.
  string test_name;
  int seed;
  real period;
  int shift_cycles;
  int loads;

  // Tester timing: inputs change this long after a rising edge of CLK
  localparam real INPUT_DELAY = 7.0;

  function automatic void note(string message);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  task automatic fail(string message);
    $error("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
    $finish;
  endtask

  // Step to the input time of the next cycle
  task automatic next_cycle();
    @(posedge CLK);
    #(INPUT_DELAY);
  endtask

  initial begin
    CLK = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "scan_enable";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("shift_period_ns=%f", period))
      period = 40.0;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 200;
    if (!$value$plusargs("loads=%d", loads))
      loads = 3;
    #(5.0);
    forever begin
      #(period / 2.0);
      CLK = ~CLK;
    end
  end

  // Global watchdog in simulated time
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 1.0e6;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
  end

  initial begin
    longint passes_before;
    longint passes;

    // hold the pins for shift
    // The port clocks and RING_CLK stay low, because test mode replaces them by CLK inside the chip.
    // RST_N starts high and falls before the first edge, so that every register takes its reset
    // from any starting value.
    RST_N = 1'b1;
    RING_RST_N = 1'b1;
    A_CLK = 1'b0;
    B_CLK = 1'b0;
    C_CLK = 1'b0;
    A_DATA = '0;
    B_DATA = '0;
    C_DATA = '0;
    RING_CLK = 1'b0;
    RING_DIN = 1'b0;
    TEST_MODE = 1'b1;
    SCAN_EN = 1'b0;
    BIST_MODE = 1'b0;
    #(1.0);
    RST_N = 1'b0;
    if (test_name != "scan_enable")
      fail({"unknown test ", test_name});
    note($sformatf("seed %0d, CLK period %0.1f ns, %0d loads of %0d shift cycles", seed, period, loads,
                   shift_cycles));

    // pulse RST_N, which reaches every register directly in test mode
    repeat (4) next_cycle();
    RST_N = 1'b1;
    repeat (4) next_cycle();
    note("RST_N released in test mode");
    passes_before = test_enable_passes;

    // Shift with SCAN_EN at 1, then take one capture edge with it at 0, for each load. Every edge
    // of a load has SCAN_EN high before it, so each gate must pass shift_cycles edges a load.
    // The scan inputs stay at 0, so that the chains of a stitched netlist fill with the reset
    // values and the memories see no BIST access, which the March monitor would judge.
    for (int load = 0; load < loads; load++) begin
      SCAN_EN = 1'b1;
      repeat (shift_cycles) next_cycle();
      SCAN_EN = 1'b0;
      next_cycle();
    end

    // wait for the judgement of the last edge at the falling edge after it
    repeat (4) next_cycle();
    passes = test_enable_passes - passes_before;
    if (gates == 0)
      fail("no clock gate is checked, so the gate checker is not bound");
    if (failures != 0)
      fail($sformatf("%0d clock gate failures", failures));
    if (passes != longint'(gates) * loads * shift_cycles)
      fail($sformatf("%0d gated edges with the test enable high, where %0d gates and %0d shift edges give %0d",
                     passes, gates, loads * shift_cycles, longint'(gates) * loads * shift_cycles));
    note($sformatf("%0d clock gates each passed all %0d shift edges", gates, loads * shift_cycles));
    $display("BENCH PASS");
    $finish;
  end

endmodule
