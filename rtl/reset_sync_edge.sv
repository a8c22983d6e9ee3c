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

  logic capture1;
  logic capture2;
  logic retime1;
  logic retime2;

  // catch capture_arst_n at once, even with the clock stopped
  always_ff @(posedge clk or negedge capture_arst_n) begin
    if (!capture_arst_n) begin
      capture1 <= 1'b0;
      capture2 <= 1'b0;
    end else begin
      capture1 <= 1'b1;
      capture2 <= capture1;
    end
  end

  // pass it on at clock edges; arst_n still asserts at once
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      retime1 <= 1'b0;
      retime2 <= 1'b0;
    end else begin
      retime1 <= capture2;
      retime2 <= retime1;
    end
  end

  // A kit mux keeps each bypass one cell, so that in use the raw reset reaches
  // nothing but this synchroniser.
  sg13g2_mux2_2 u_bypass (
    .A0(retime2),
    .A1(test_rst_n),
    .S (test_mode),
    .X (rst_n)
  );

  sg13g2_mux2_2 u_caught_bypass (
    .A0(capture2),
    .A1(test_rst_n),
    .S (test_mode),
    .X (caught_rst_n)
  );

endmodule
