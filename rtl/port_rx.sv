// Port receiver and pop schedule

module port_rx
  import tcc_pkg::*;
(
  input  logic                 port_clk,
  input  logic                 port_rst_n,
  input  logic [HALF_BITS-1:0] port_data,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,
  input  logic [1:0]           phase,
  output logic [WORD_BITS-1:0] pop_word,
  output logic                 pop_present,
  output logic                 pop_flagged,
  output logic                 parity_error,
  output logic                 underrun,
  output logic                 overrun,
  output logic                 started
);

  logic [HALF_BITS-1:0] first_half;
  logic [WORD_BITS-1:0] read_word;
  logic signed [FIFO_POINTER_BITS-1:0] occupancy;
  logic [1:0]           margin_count;
  logic                 pop;
  logic                 empty;
  logic                 overfull;
  logic                 normal;
  logic                 parity_good;
  logic                 read_advance;
  logic                 read_resync;

  // capture the first half on the falling edge
  always_ff @(negedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      first_half <= '0;
    end else begin
      first_half <= port_data;
    end
  end

  async_fifo u_fifo (
    .write_clk   (port_clk),
    .write_rst_n (port_rst_n),
    .write_data  ({first_half, port_data}),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_advance(read_advance),
    .read_resync (read_resync),
    .read_data   (read_word),
    .occupancy   (occupancy)
  );

  // count the start margin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin_count <= '0;
    end else if (margin_count != 2'd3 && (margin_count != 2'd0 || occupancy != 6'sd0)) begin
      margin_count <= margin_count + 2'd1;
    end
  end

  // pop every frame once started
  assign started = margin_count == 2'd3;
  assign pop = started && phase == 2'd0;

  // The case is judged and written to the alignment SRAM in the pop cycle
  // itself, so this logic sits on one path from the synchroniser to the SRAM.
  assign empty = occupancy <= 6'sd0;
  assign overfull = occupancy > 6'sd8;
  assign normal = !empty && !overfull;

  // check both parity bits
  assign parity_good = !(^{read_word[25:13], read_word[1]}) && !(^{read_word[12:2], read_word[0]});

  // move the read pointer
  assign read_advance = pop && (normal || (empty && occupancy > -6'sd2));
  assign read_resync = pop && overfull;

  // empty the word unless taken
  assign pop_word = read_word & {WORD_BITS{pop && normal}};
  assign pop_present = pop && normal && parity_good;
  assign pop_flagged = pop && !(normal && parity_good);

  // report the pop events
  // The events are cleared by the core reset alone, because a soft reset can
  // start at the edge that registers the last pop's event, and the register
  // bank counts it a cycle later.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      parity_error <= 1'b0;
      underrun <= 1'b0;
      overrun <= 1'b0;
    end else begin
      parity_error <= pop && normal && !parity_good;
      underrun <= pop && empty;
      overrun <= pop && overfull;
    end
  end

endmodule
