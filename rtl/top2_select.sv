// Two largest present groups

module top2_select
  import tcc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [1:0]                               phase,
  input  logic                                     scan_en,
  input  logic [NUM_GROUPS-1:0][SUM_BITS-1:0]      group_sum,
  input  logic [NUM_GROUPS-1:0]                    group_present,
  input  logic [NUM_GROUPS-1:0][LOCATION_BITS-1:0] group_location,
  output logic [SUM_BITS-1:0]                      first_sum,
  output logic [LOCATION_BITS-1:0]                 first_location,
  output logic                                     first_present,
  output logic [SUM_BITS-1:0]                      second_sum,
  output logic [LOCATION_BITS-1:0]                 second_location,
  output logic                                     second_present
);

  localparam int PAIRS = NUM_GROUPS * (NUM_GROUPS - 1) / 2;

  logic [PAIRS-1:0]                      pair_ahead;
  logic [NUM_GROUPS-1:0][NUM_GROUPS-1:0] ahead;
  logic [NUM_GROUPS-1:0]                 first;
  logic [NUM_GROUPS-1:0]                 second;
  logic [SUM_BITS-1:0]                   first_sum_next;
  logic [LOCATION_BITS-1:0]              first_location_next;
  logic [SUM_BITS-1:0]                   second_sum_next;
  logic [LOCATION_BITS-1:0]              second_location_next;
  logic                                  rank_clk;
  logic                                  result_clk;

  function automatic int pair_index(int first_group, int second_group);
    return first_group * NUM_GROUPS - first_group * (first_group + 1) / 2 + second_group - first_group - 1;
  endfunction

  // rank each pair of groups in phase 0
  clock_gate u_rank_gate (
    .clk        (clk),
    .enable     (phase == 2'd0),
    .test_enable(scan_en),
    .gated_clk  (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ahead <= '0;
    end else begin
      for (int lower = 0; lower < NUM_GROUPS; lower++) begin
        for (int higher = lower + 1; higher < NUM_GROUPS; higher++) begin
          pair_ahead[pair_index(lower, higher)] <= {group_present[lower], group_sum[lower]} >= {group_present[higher], group_sum[higher]};
        end
      end
    end
  end

  // fill the full matrix
  always_comb begin
    for (int row = 0; row < NUM_GROUPS; row++) begin
      for (int column = 0; column < NUM_GROUPS; column++) begin
        if (row < column) begin
          ahead[row][column] = pair_ahead[pair_index(row, column)];
        end else if (row > column) begin
          ahead[row][column] = !pair_ahead[pair_index(column, row)];
        end else begin
          ahead[row][column] = 1'b1;
        end
      end
    end
  end

  // pick the leader and runner-up
  always_comb begin
    for (int candidate = 0; candidate < NUM_GROUPS; candidate++) begin
      first[candidate] = &ahead[candidate];
    end
    for (int candidate = 0; candidate < NUM_GROUPS; candidate++) begin
      second[candidate] = !first[candidate] && &(ahead[candidate] | first);
    end
  end

  // The tree outputs hold each crossing for three cycles, so this stage
  // takes sums and locations straight from them, in phase 1 after the ranking.
  always_comb begin
    first_sum_next = '0;
    first_location_next = '0;
    second_sum_next = '0;
    second_location_next = '0;
    for (int candidate = 0; candidate < NUM_GROUPS; candidate++) begin
      first_sum_next = first_sum_next | (group_sum[candidate] & {SUM_BITS{first[candidate]}});
      first_location_next = first_location_next | (group_location[candidate] & {LOCATION_BITS{first[candidate]}});
      second_sum_next = second_sum_next | (group_sum[candidate] & {SUM_BITS{second[candidate]}});
      second_location_next = second_location_next | (group_location[candidate] & {LOCATION_BITS{second[candidate]}});
    end
  end

  // register the two results in phase 1
  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sum <= '0;
      first_location <= '0;
      first_present <= 1'b0;
      second_sum <= '0;
      second_location <= '0;
      second_present <= 1'b0;
    end else begin
      first_sum <= first_sum_next;
      first_location <= first_location_next;
      first_present <= |(group_present & first);
      second_sum <= second_sum_next;
      second_location <= second_location_next;
      second_present <= |(group_present & second);
    end
  end

  leader_one_hot : assert property (@(posedge clk)
    first != '0 && (first & (first - 1'b1)) == '0 && second != '0 && (second & (second - 1'b1)) == '0);

endmodule
