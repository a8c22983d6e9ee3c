// Frame phase counter

module frame_counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] phase
);

  // count 0, 1, 2 and wrap at the frame boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end
  end

endmodule
