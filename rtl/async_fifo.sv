// Port word FIFO between a port clock and CLK

module async_fifo
  import tcc_pkg::*;
(
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_advance,
  input  logic                 read_resync,
  output logic [WORD_BITS-1:0] read_data,
  output logic signed [FIFO_POINTER_BITS-1:0] occupancy
);

  // Twice the 8 words that a normal pop may find. The synchronised write
  // pointer lags the port's own by up to a port clock period, and the port can
  // write again in the pop cycle, so the oldest word held must survive at
  // least two more writes.
  localparam int DEPTH = 16;
  localparam int INDEX_BITS = 4;

  // Two bits above the index keep the occupancy signed, because the read
  // pointer may lead after an underrun and an overrun must show as 9 or more.
  localparam int POINTER_BITS = FIFO_POINTER_BITS;

  logic [WORD_BITS-1:0]    storage [DEPTH];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] synced_gray;
  logic [POINTER_BITS-1:0] synced_binary;
  logic [POINTER_BITS-1:0] read_binary;

  // write a word at every rising edge
  always_ff @(posedge write_clk) begin
    storage[write_binary[INDEX_BITS-1:0]] <= write_data;
  end

  // advance the write pointer
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(POINTER_BITS)
  ) u_write_pointer_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (synced_gray)
  );

  // convert the synchronised pointer to binary
  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin
      synced_binary[bit_index] = ^(synced_gray >> bit_index);
    end
  end

  assign occupancy = signed'(synced_binary - read_binary);

  // move the read pointer at pops
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
    end else if (read_resync) begin
      read_binary <= synced_binary - 1'b1;
    end else if (read_advance) begin
      read_binary <= read_binary + 1'b1;
    end
  end

  assign read_data = storage[read_binary[INDEX_BITS-1:0]];

  // check the Gray code and the pointer distance
  write_gray_code : assert property (@(posedge write_clk) disable iff (!write_rst_n)
    write_gray == (write_binary ^ (write_binary >> 1)));

  read_lead_limit : assert property (@(posedge read_clk) disable iff (!read_rst_n)
    occupancy >= -6'sd2);

endmodule
