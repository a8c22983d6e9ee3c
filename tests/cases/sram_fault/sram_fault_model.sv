// Single-port SRAM with a BIST port and a planted fault

`timescale 1ns / 1ps

module sram_fault_model #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [31:0]             A_DIN,
  input  logic                    A_DLY,
  output logic [31:0]             A_DOUT,
  input  logic [31:0]             A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [31:0]             A_BIST_DIN,
  input  logic [31:0]             A_BIST_BM
);

  import sram_fault_pkg::*;

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic [31:0] cells [WORDS];
  logic [31:0] intended [WORDS];
  int memory;

  // BIST_EN switches every input of the array, clock included, to the BIST port
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDRESS_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0]             data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0]             mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // take the memory number from the own instance name
  initial begin
    memory = memory_index($sformatf("%m"));
    if (memory >= 0) begin
      registered[memory]++;
      memory_path[memory] = $sformatf("%m");
    end
  end

  function automatic bit planted(fault_kind_t kind);
    return memory >= 0 && fault.kind == kind && fault.memory == memory;
  endfunction

  function automatic logic [31:0] stuck(int word_address, logic [31:0] word);
    if (planted(FAULT_STUCK) && word_address == fault.address)
      word[fault.bit_index] = fault.value;
    return word;
  endfunction

  // Serve one access per rising edge. A write stores the masked word and passes it to the output
  // when read is set too. A read alone loads the output, which otherwise holds.
  always @(posedge clock) begin
    int word_address;
    int access;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] seen;
    if (enable && (write || read)) begin
      word_address = int'(address);
      if (planted(FAULT_ALIAS) && word_address == fault.address)
        word_address = fault.other;
      access = -1;
      if (memory >= 0)
        access = accesses[memory]++;

      // store, with the planted fault
      if (write) begin
        old_word = cells[word_address];
        new_word = (old_word & ~mask) | (data & mask);
        intended[address] = (intended[address] & ~mask) | (data & mask);
        cells[word_address] = stuck(word_address, new_word);
        if (planted(FAULT_DOUBLE_WRITE) && word_address == fault.address)
          cells[fault.other] = (cells[fault.other] & ~mask) | (data & mask);
        if (planted(FAULT_COUPLING) && word_address == fault.address
            && old_word[fault.bit_index] === 1'b1 && new_word[fault.bit_index] === 1'b0)
          cells[fault.other][fault.other_bit] = 1'b1;
        seen = new_word;
      end else begin
        seen = stuck(word_address, cells[word_address]);
      end

      // load the output and note a word that differs from the fault-free one
      if (read) begin
        A_DOUT <= seen;
        if (memory >= 0 && !$isunknown(intended[address]) && seen !== intended[address]) begin
          if (wrong_reads[memory] == 0)
            first_wrong_access[memory] = access;
          wrong_reads[memory]++;
          wrong_elements[memory] |= 1 << march_element(access, WORDS);
        end
      end
    end
  end

endmodule
