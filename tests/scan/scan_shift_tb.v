// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam real PERIOD = 40.0;

  reg         clk;
  reg         rst_n;
  reg  [12:0] a_data;
  reg  [12:0] b_data;
  reg  [15:0] scan_in;
  wire [15:0] out_data;
  wire        out_clk;
  wire        ring_dout;

  integer latency [0:CHAINS-1];
  integer pattern_cycles;
  integer flush_start;
  integer cycle;
  integer chain;
  integer errors [0:CHAINS-1];
  integer failed;
  integer checked;
  reg [15:0] history [0:4095];
  reg [31:0] lfsr [0:CHAINS-1];
  reg        expected;
  reg        seen;

  tcc_chip dut (
    .CLK       (clk),
    .RST_N     (rst_n),
    .RING_RST_N(rst_n),
    .A_CLK     (1'b0),
    .B_CLK     (1'b0),
    .C_CLK     (1'b0),
    .A_DATA    (a_data),
    .B_DATA    (b_data),
    .C_DATA    (13'd0),
    .RING_CLK  (1'b0),
    .RING_DIN  (1'b0),
    .RING_DOUT (ring_dout),
    .OUT_CLK   (out_clk),
    .OUT_DATA  (out_data),
    .TEST_MODE (1'b1),
    .SCAN_EN   (1'b1),
    .BIST_MODE (1'b0)
  );

  // rising edges at 20 ns past each cycle start
  initial begin
    clk = 1'b0;
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  always @(*) begin
    a_data = scan_in[12:0];
    b_data = {10'd0, scan_in[15:13]};
  end

  initial begin
    if (!$value$plusargs("cycles=%d", pattern_cycles)) begin
      pattern_cycles = 512;
    end
    if (pattern_cycles > 4096) begin
      $display("FAIL: %0d cycles asked, the history holds 4096", pattern_cycles);
      $finish;
    end
    $readmemh("latency.mem", latency);
    flush_start = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      if (latency[chain] === 32'bx || latency[chain] < 1) begin
        $display("FAIL: no latency for chain %0d", chain);
        $finish;
      end
      if (latency[chain] > flush_start) begin
        flush_start = latency[chain];
      end
    end

    // reset every register through the test-mode bypass
    scan_in = 16'd0;
    rst_n = 1'b0;
    #(PERIOD * 2 + 2);
    rst_n = 1'b1;
    #(PERIOD * 2);
    $display("reset released, shifting %0d cycles", pattern_cycles);

    // zeros for one chain length, since registers without reset start unknown, then a random flush
    for (cycle = 0; cycle < pattern_cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = cycle < flush_start ? 1'b0 : lfsr[chain][0];
      end
      history[cycle] = scan_in;
      #(13);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= latency[chain]) begin
          expected = history[cycle - latency[chain]][chain];
          seen = out_data[chain];
          if (seen !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d cycle %0d: OUT_DATA[%0d] is %b, expected %b",
                       chain, cycle, chain, seen, expected);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      if (cycle % 128 == 127) begin
        $display("cycle %0d", cycle + 1);
      end
      #(PERIOD - 13);
    end

    // one line a chain, then the verdict
    failed = 0;
    checked = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (pattern_cycles < flush_start + latency[chain] + 64) begin
        $display("chain %2d: %0d cycles shifted are too few for latency %0d", chain, pattern_cycles, latency[chain]);
        errors[chain] = errors[chain] + 1;
      end
      $display("chain %2d: latency %4d, %0d mismatches", chain, latency[chain], errors[chain]);
      checked = checked + 1;
      if (errors[chain] != 0) begin
        failed = failed + 1;
      end
    end
    $display("chains: %0d passed, %0d failed", checked - failed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
