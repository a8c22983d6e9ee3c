// Float code of a shifted group sum

module float_encode
  import tcc_pkg::*;
(
  input  logic [SUM_BITS-1:0]  value,
  input  logic [2:0]           shift,
  output logic [CODE_BITS-1:0] code
);

  localparam int TOP_BIT = 17;

  logic [SUM_BITS-1:0] shifted;

  assign shifted = value >> shift;

  // normalise on the leading one
  always_comb begin
    code = {4'd0, shifted[2:0]};
    for (int leading = 3; leading <= TOP_BIT; leading++) begin
      if (shifted[leading]) begin
        code = {4'(leading - 2), shifted[leading-1 -: 3]};
      end
    end
    if (|shifted[SUM_BITS-1:TOP_BIT+1]) begin
      code = 7'd127;
    end
  end

endmodule
