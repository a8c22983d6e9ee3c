// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A kit mux keeps the bypass one cell, so that in use the raw reset
  // reaches nothing but this synchroniser.
  sg13g2_mux2_2 u_bypass (
    .A0(stage2),
    .A1(test_rst_n),
    .S (test_mode),
    .X (rst_n)
  );

endmodule
