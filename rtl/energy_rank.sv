// Pairwise order of the nine cell energies

module energy_rank
  import tcc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        phase,
  input  logic                              scan_en,
  input  logic [CELLS-1:0][ENERGY_BITS-1:0] energy,
  output logic [CELLS-1:0][CELLS-1:0]       ahead
);

  localparam int PAIRS = CELLS * (CELLS - 1) / 2;

  logic [PAIRS-1:0] pair_ahead;
  logic             rank_clk;

  function automatic int pair_index(int first, int second);
    return first * CELLS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // compare each pair once, in phase 1
  clock_gate u_rank_gate (
    .clk        (clk),
    .enable     (phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (rank_clk)
  );

  always_ff @(posedge rank_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ahead <= '0;
    end else begin
      for (int first = 0; first < CELLS; first++) begin
        for (int second = first + 1; second < CELLS; second++) begin
          pair_ahead[pair_index(first, second)] <= energy[first] >= energy[second];
        end
      end
    end
  end

  // fill the full matrix
  always_comb begin
    for (int row = 0; row < CELLS; row++) begin
      for (int column = 0; column < CELLS; column++) begin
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

endmodule
