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

  integer length [0:CHAINS-1];
  integer offset [0:CHAINS-1];
  integer output_errors [0:CHAINS-1];
  integer register_errors [0:CHAINS-1];
  integer longest;
  integer extra_cycles;
  integer cycle;
  integer chain;
  integer position;
  integer failed;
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

  // Q of every chain register, chain by chain from the scan input
  `include "chain_state.vh"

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

  // shift one cycle, and compare each scan output with the bit that went in as many cycles
  // before as its chain has registers
  task shift_cycle(input [15:0] bits);
    begin
      scan_in = bits;
      history[cycle] = bits;
      #(13);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = history[cycle - length[chain]][chain];
          seen = out_data[chain];
          if (seen !== expected) begin
            if (output_errors[chain] < 3) begin
              $display("chain %0d cycle %0d: OUT_DATA[%0d] is %b, expected %b",
                       chain, cycle, chain, seen, expected);
            end
            output_errors[chain] = output_errors[chain] + 1;
          end
        end
      end
      #(PERIOD - 13);
      cycle = cycle + 1;
    end
  endtask

  // compare every register with the bit that was shifted in for its position
  task check_registers(input [8*24-1:0] load);
    begin
      $display("checking every register after %0s, cycle %0d", load, cycle);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        for (position = 0; position < length[chain]; position = position + 1) begin
          expected = history[cycle - 1 - position][chain];
          seen = state[offset[chain] + position];
          if (seen !== expected) begin
            if (register_errors[chain] < 3) begin
              $display("chain %0d position %0d: holds %b, expected %b after %0s",
                       chain, position, seen, expected, load);
            end
            register_errors[chain] = register_errors[chain] + 1;
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("extra=%d", extra_cycles)) begin
      extra_cycles = 256;
    end
    $readmemh("lengths.mem", length);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      output_errors[chain] = 0;
      register_errors[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      if (length[chain] === 32'bx || length[chain] < 1) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
      offset[chain] = chain == 0 ? 0 : offset[chain - 1] + length[chain - 1];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (offset[CHAINS - 1] + length[CHAINS - 1] != REGISTERS || 3 * longest + extra_cycles > 4096) begin
      $display("FAIL: the lengths give %0d registers, the state list %0d, and %0d cycles are asked",
               offset[CHAINS - 1] + length[CHAINS - 1], REGISTERS, 3 * longest + extra_cycles);
      $finish;
    end

    // reset every register through the test-mode bypass
    scan_in = 16'd0;
    rst_n = 1'b0;
    #(PERIOD * 2 + 2);
    rst_n = 1'b1;
    #(PERIOD * 2);
    cycle = 0;

    // load 0101... with a phase for each chain, so that neighbours differ, then its complement
    $display("reset released, loading alternating bits in %0d cycles", longest);
    for (position = longest - 1; position >= 0; position = position - 1) begin
      shift_cycle(16'h5555 ^ {16{position[0]}});
    end
    check_registers("the alternating load");
    $display("loading the complement in %0d cycles", longest);
    for (position = longest - 1; position >= 0; position = position - 1) begin
      shift_cycle(16'haaaa ^ {16{position[0]}});
    end
    check_registers("the complement load");

    // unload through a random flush
    $display("shifting %0d random cycles", longest + extra_cycles);
    while (cycle < 3 * longest + extra_cycles) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      shift_cycle({lfsr[15][0], lfsr[14][0], lfsr[13][0], lfsr[12][0], lfsr[11][0], lfsr[10][0],
                   lfsr[9][0], lfsr[8][0], lfsr[7][0], lfsr[6][0], lfsr[5][0], lfsr[4][0],
                   lfsr[3][0], lfsr[2][0], lfsr[1][0], lfsr[0][0]});
    end
    check_registers("the random flush");

    // one line a chain, then the verdict
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d: %4d registers, %0d output mismatches, %0d register mismatches",
               chain, length[chain], output_errors[chain], register_errors[chain]);
      if (output_errors[chain] != 0 || register_errors[chain] != 0) begin
        failed = failed + 1;
      end
    end
    $display("chains: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
