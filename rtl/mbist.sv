// March C- memory BIST engine

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        active,
  output logic        busy,
  output logic        done,
  output logic [5:0]  fail,
  output logic [8:0]  fail_address [6],
  output logic [5:0]  memory_enable,
  output logic        write_enable,
  output logic        read_enable,
  output logic [8:0]  address,
  output logic        data,
  input  logic [31:0] sram_dout [6]
);

  localparam int SMALL_MEMORIES = 3;

  logic [2:0] element;
  logic       second;
  logic [8:0] count;
  logic       paired;
  logic       descending;
  logic       expected;
  logic       last_step;
  logic [2:0] drain;
  logic       check_read;
  logic       check_expected;
  logic [8:0] check_address;
  logic       compare_read;
  logic       compare_expected;
  logic [8:0] compare_address;
  logic [5:0] mismatch;
  logic [5:0] mismatch_seen;
  logic [8:0] mismatch_address;
  logic       engine_clk;

  // decode the march element
  // Elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up (r0).
  assign paired = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign expected = element == 3'd2 || element == 3'd4;
  assign read_enable = element == 3'd5 || (paired && !second);
  assign write_enable = element == 3'd0 || (paired && second);
  assign data = element == 3'd1 || element == 3'd3;
  assign address = count ^ {9{descending}};
  assign last_step = active && element == 3'd5 && &count;

  // 256-word memories sit out addresses 256 to 511
  assign memory_enable[2:0] = {SMALL_MEMORIES{active && !address[8]}};
  assign memory_enable[5:3] = {3{active}};

  // The engine's clock runs from the start pulse of the ring write, while it
  // steps, and until the last compare has drained. The start term comes
  // straight from the write, since active is still 0 in that cycle.
  clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (start || busy),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  // step through elements, addresses and operations
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= '0;
      second <= 1'b0;
      count <= '0;
    end else if (start) begin
      active <= 1'b1;
      element <= '0;
      second <= 1'b0;
      count <= '0;
    end else if (active) begin
      second <= paired && !second;
      if (!(paired && !second)) begin
        count <= count + 9'd1;
        element <= element + {2'd0, &count};
        active <= !last_step;
      end
    end
  end

  // hold busy until the last read is checked
  assign busy = active || |drain;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      done <= 1'b0;
    end else begin
      drain <= {drain[1:0], last_step};
      done <= !start && (done || drain[2]);
    end
  end

  // read in flight
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_expected <= 1'b0;
      check_address <= '0;
    end else begin
      check_read <= active && read_enable;
      check_expected <= expected;
      check_address <= address;
    end
  end

  // wait for the word captured beside its SRAM
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_read <= 1'b0;
      compare_expected <= 1'b0;
      compare_address <= '0;
    end else begin
      compare_read <= check_read;
      compare_expected <= check_expected;
      compare_address <= check_address;
    end
  end

  // compare each memory's captured word
  always_comb begin
    for (int memory = 0; memory < 6; memory++) begin
      mismatch[memory] = compare_read && (memory >= SMALL_MEMORIES || !compare_address[8]) && sram_dout[memory] != {32{compare_expected}};
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_seen <= '0;
      mismatch_address <= '0;
    end else begin
      mismatch_seen <= mismatch;
      mismatch_address <= compare_address;
    end
  end

  // record the first failure of each memory
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      for (int memory = 0; memory < 6; memory++) begin
        fail_address[memory] <= '0;
      end
    end else if (start) begin
      fail <= '0;
      for (int memory = 0; memory < 6; memory++) begin
        fail_address[memory] <= '0;
      end
    end else begin
      fail <= fail | mismatch_seen;
      for (int memory = 0; memory < 6; memory++) begin
        if (mismatch_seen[memory] && !fail[memory]) begin
          fail_address[memory] <= mismatch_address;
        end
      end
    end
  end

endmodule
