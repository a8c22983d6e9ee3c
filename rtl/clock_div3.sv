// Divide-by-three clock with 50% duty

module clock_div3 (
  input  logic clk,
  input  logic rst_n,
  input  logic rise,
  input  logic test_mode,
  output logic clk_out
);

  logic high_rise;
  logic high_fall;
  logic divided;

  // high for one full cycle after the edge that ends a rise cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_rise <= 1'b0;
    end else begin
      high_rise <= rise;
    end
  end

  // same pulse half a cycle later
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_fall <= 1'b0;
    end else begin
      high_fall <= high_rise;
    end
  end

  // the generated clock is defined on this gate's output
  sg13g2_or2_2 u_or (
    .A(high_rise),
    .B(high_fall),
    .X(divided)
  );

  clock_mux u_test_mux (
    .clk0   (divided),
    .clk1   (clk),
    .sel    (test_mode),
    .clk_out(clk_out)
  );

endmodule
