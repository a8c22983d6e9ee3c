// SRAM fault injection for the memory BIST

`timescale 1ns / 1ps

module tcc_sram_fault #(
  parameter int ADDRESS_BITS = 9
) (
  input logic clock,
  input logic bist_select,
  input logic enable,
  input logic write,
  input logic [ADDRESS_BITS-1:0] address
);

  import tcc_tb_pkg::*;

  int writes [2];

  initial writes = '{0, 0};

  // A word is flipped after its fifth BIST write, the last one before the March test's final
  // read element, so that only that element can find the fault. The flip reaches the model's
  // array from below, which works the same on the RTL and on a netlist that keeps the SRAMs.
  always @(posedge clock) begin
    if (!sram_fault_armed) begin
      writes = '{0, 0};
    end else if (bist_select && enable && write) begin
      for (int index = 0; index < 2; index++) begin
        int target;
        target = (ADDRESS_BITS < 9) ? sram_fault_small[index] : sram_fault_large[index];
        if (int'(address) == target) begin
          writes[index]++;
          if (writes[index] == 5) begin
            @(negedge clock);
            SRAM_1P_behavioral_bm_bist.memory[target][sram_fault_bit] =
              ~SRAM_1P_behavioral_bm_bist.memory[target][sram_fault_bit];
          end
        end
      end
    end
  end

endmodule

// inside every SRAM model of the kit
bind SRAM_1P_behavioral_bm_bist tcc_sram_fault #(
  .ADDRESS_BITS(P_ADDR_WIDTH)
) u_fault (
  .clock(CLK_MUX),
  .bist_select(A_BIST_EN),
  .enable(MEN_MUX),
  .write(WEN_MUX),
  .address(ADDR_MUX)
);
