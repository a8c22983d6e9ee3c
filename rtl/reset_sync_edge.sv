// Reset synchroniser with clocked assertion

module reset_sync_edge (
  input  logic clk,
  input  logic arst_n,
  input  logic capture_arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic caught_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic retimed;

  // catch capture_arst_n at once, even with the clock stopped
  always_ff @(posedge clk or negedge capture_arst_n) begin
    if (!capture_arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // pass it on at clock edges; arst_n still asserts at once
  sync_2ff u_retime (
    .clk  (clk),
    .rst_n(arst_n),
    .d    (stage2),
    .q    (retimed)
  );

  // A kit mux keeps each bypass one cell, so that in use the raw reset reaches
  // nothing but this synchroniser.
  sg13g2_mux2_2 u_bypass (
    .A0(retimed),
    .A1(test_rst_n),
    .S (test_mode),
    .X (rst_n)
  );

  sg13g2_mux2_2 u_caught_bypass (
    .A0(stage2),
    .A1(test_rst_n),
    .S (test_mode),
    .X (caught_rst_n)
  );

endmodule
