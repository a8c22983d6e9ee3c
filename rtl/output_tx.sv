// Output word and DDR transmitter

module output_tx
  import tcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               phase,
  input  logic                     scan_en,
  input  logic                     out_clk,
  input  logic [2:0]               out_shift,
  input  logic [SUM_BITS-1:0]      group_threshold,
  input  logic [TAG_BITS-1:0]      crossing_tag,
  input  logic                     crossing_error,
  input  logic [SUM_BITS-1:0]      first_sum,
  input  logic [LOCATION_BITS-1:0] first_location,
  input  logic                     first_present,
  input  logic [SUM_BITS-1:0]      second_sum,
  input  logic [LOCATION_BITS-1:0] second_location,
  input  logic                     second_present,
  output logic [15:0]              out_data
);

  logic [TAG_BITS-1:0]  held_tag;
  logic                 held_error;
  logic [CODE_BITS-1:0] first_code;
  logic [CODE_BITS-1:0] second_code;
  logic                 first_qualified;
  logic                 second_qualified;
  logic [31:0]          word_next;
  logic [31:0]          word_flipped;
  logic [31:0]          word;
  logic [15:0]          rise_half;
  logic [15:0]          fall_half;

  // load the word in phase 2
  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  // hold tag and error
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag <= '0;
      held_error <= 1'b0;
    end else begin
      held_tag <= crossing_tag;
      held_error <= crossing_error;
    end
  end

  float_encode u_first_encode (
    .value(first_sum),
    .shift(out_shift),
    .code (first_code)
  );

  float_encode u_second_encode (
    .value(second_sum),
    .shift(out_shift),
    .code (second_code)
  );

  // drop groups below the threshold
  // Both results are already ranked by sum, so a qualifying group never ranks
  // below one that does not qualify, and gating each result alone gives the
  // two largest qualifying groups.
  assign first_qualified = first_present && first_sum >= group_threshold;
  assign second_qualified = second_present && second_sum >= group_threshold;

  // pack the word
  assign word_next = {
    held_tag,
    held_error,
    first_qualified ? first_code : 7'd0,
    first_qualified ? first_location : NO_LOCATION,
    second_qualified ? second_code : 7'd0,
    second_qualified ? second_location : NO_LOCATION
  };

  // The kit's only flop with a set input is a scan cell, so this register
  // holds the word XOR the idle word: it resets to 0 and still sends idle words.
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_flipped <= '0;
    end else begin
      word_flipped <= word_next ^ IDLE_WORD;
    end
  end

  assign word = word_flipped ^ IDLE_WORD;

  // The pad sees rise_half ^ fall_half, so each edge's flop stores its half
  // XOR the other flop and the pad path has no clock in it.
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_half <= '0;
    end else begin
      rise_half <= word[31:16] ^ fall_half;
    end
  end

  always_ff @(negedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_half <= '0;
    end else begin
      fall_half <= word[15:0] ^ rise_half;
    end
  end

  assign out_data = rise_half ^ fall_half;

endmodule
