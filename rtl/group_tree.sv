// Sum and largest cell of one group

module group_tree
  import tcc_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        phase,
  input  logic                              scan_en,
  input  logic [CELLS-1:0][ENERGY_BITS-1:0] energy,
  input  logic [CELLS-1:0][GROUP_BITS-1:0]  group,
  input  logic [2:0]                        port_present,
  input  logic [CELLS-1:0][CELLS-1:0]       ahead,
  output logic [SUM_BITS-1:0]               sum,
  output logic                              present,
  output logic [LOCATION_BITS-1:0]          location
);

  localparam logic [GROUP_BITS-1:0] GROUP_NUMBER = GROUP_BITS'(GROUP);

  // The final add is split across the two stages at this bit, so that
  // neither stage holds a carry chain of all 23 bits.
  localparam int LOW_BITS = 8;

  logic [CELLS-1:0]                member;
  logic [CELLS-1:0][SUM_BITS-1:0]  masked;
  logic [2:0][SUM_BITS-1:0]        first_sum;
  logic [2:0][SUM_BITS-1:0]        first_carry;
  logic [1:0][SUM_BITS-1:0]        second_sum;
  logic [1:0][SUM_BITS-1:0]        second_carry;
  logic [SUM_BITS-1:0]             third_sum;
  logic [SUM_BITS-1:0]             third_carry;
  logic [SUM_BITS-1:0]             final_sum;
  logic [SUM_BITS-1:0]             final_carry;
  logic [LOW_BITS:0]               low_next;
  logic [LOW_BITS-1:0]             low_sum;
  logic                            low_carry;
  logic [SUM_BITS-1:LOW_BITS]      high_sum;
  logic [SUM_BITS-1:LOW_BITS]      high_carry;
  logic [SUM_BITS-1:LOW_BITS]      high_total;
  logic [CELLS-1:0]                member_held;
  logic [CELLS-1:0]                largest;
  logic [LOCATION_BITS-1:0]        largest_location;
  logic                            first_clk;
  logic                            second_clk;

  function automatic logic [SUM_BITS-1:0] carry_save_sum(
    logic [SUM_BITS-1:0] a,
    logic [SUM_BITS-1:0] b,
    logic [SUM_BITS-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  // The carry out of the top bit is always 0, because every partial vector
  // is at most the full sum, which fits in SUM_BITS.
  function automatic logic [SUM_BITS-1:0] carry_save_carry(
    logic [SUM_BITS-1:0] a,
    logic [SUM_BITS-1:0] b,
    logic [SUM_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // select the cells of this group
  always_comb begin
    for (int position = 0; position < CELLS; position++) begin
      member[position] = port_present[position / 3] && group[position] == GROUP_NUMBER;
      masked[position] = member[position] ? SUM_BITS'(energy[position]) : '0;
    end
  end

  // reduce nine energies to two vectors
  always_comb begin
    for (int triple = 0; triple < 3; triple++) begin
      first_sum[triple] = carry_save_sum(masked[3 * triple], masked[3 * triple + 1], masked[3 * triple + 2]);
      first_carry[triple] = carry_save_carry(masked[3 * triple], masked[3 * triple + 1], masked[3 * triple + 2]);
    end
    second_sum[0] = carry_save_sum(first_sum[0], first_sum[1], first_sum[2]);
    second_carry[0] = carry_save_carry(first_sum[0], first_sum[1], first_sum[2]);
    second_sum[1] = carry_save_sum(first_carry[0], first_carry[1], first_carry[2]);
    second_carry[1] = carry_save_carry(first_carry[0], first_carry[1], first_carry[2]);
    third_sum = carry_save_sum(second_sum[0], second_carry[0], second_sum[1]);
    third_carry = carry_save_carry(second_sum[0], second_carry[0], second_sum[1]);
    final_sum = carry_save_sum(third_sum, third_carry, second_carry[1]);
    final_carry = carry_save_carry(third_sum, third_carry, second_carry[1]);
  end

  // add the low bits in the first stage
  assign low_next = {1'b0, final_sum[LOW_BITS-1:0]} + {1'b0, final_carry[LOW_BITS-1:0]};

  // register the first stage in phase 1
  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum <= '0;
      low_carry <= 1'b0;
      high_sum <= '0;
      high_carry <= '0;
      member_held <= '0;
    end else begin
      low_sum <= low_next[LOW_BITS-1:0];
      low_carry <= low_next[LOW_BITS];
      high_sum <= final_sum[SUM_BITS-1:LOW_BITS];
      high_carry <= final_carry[SUM_BITS-1:LOW_BITS];
      member_held <= member;
    end
  end

  // add the high bits with the low carry
  assign high_total = high_sum + high_carry + (SUM_BITS - LOW_BITS)'(low_carry);

  // The pairwise order of the cells is shared by all trees, so a tree
  // only masks it with its own members to find the largest.
  always_comb begin
    largest_location = '0;
    for (int position = 0; position < CELLS; position++) begin
      largest[position] = member_held[position] && &(ahead[position] | ~member_held);
      largest_location = largest_location | (LOCATION_BITS'(CELLS * GROUP + position) & {LOCATION_BITS{largest[position]}});
    end
  end

  // register the second stage in phase 2
  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      present <= 1'b0;
      location <= '0;
    end else begin
      sum <= {high_total, low_sum};
      present <= |member_held;
      location <= largest_location;
    end
  end

  largest_one_hot : assert property (@(posedge clk)
    (largest & (largest - 1'b1)) == '0);

endmodule
