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
  input  logic [CELLS-1:0]                  cell_present,
  input  logic [CELLS-1:0][CELLS-1:0]       ahead,
  output logic [SUM_BITS-1:0]               sum,
  output logic                              present,
  output logic [LOCATION_BITS-1:0]          location
);

  localparam logic [GROUP_BITS-1:0] GROUP_NUMBER = GROUP_BITS'(GROUP);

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
  logic [SUM_BITS-1:0]             partial_sum;
  logic [SUM_BITS-1:1]             partial_carry;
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
      member[position] = cell_present[position] && group[position] == GROUP_NUMBER;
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

  // register the first stage in phase 1
  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  // The first stage keeps the sum in carry-save form, and the second stage
  // makes the one carry-propagate add. Bit 0 of a carry vector is always 0.
  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      member_held <= '0;
    end else begin
      partial_sum <= final_sum;
      partial_carry <= final_carry[SUM_BITS-1:1];
      member_held <= member;
    end
  end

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
      sum <= partial_sum + {partial_carry, 1'b0};
      present <= |member_held;
      location <= largest_location;
    end
  end

  largest_one_hot : assert property (@(posedge clk)
    (largest & (largest - 1'b1)) == '0);

endmodule
