// Register ring link

module ring_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peer_ready,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        request_toggle,
  output logic        request_write,
  output logic [10:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        reply_status,
  input  logic [31:0] reply_data
);

  localparam logic [31:0] BAD_PARITY = 32'd2;

  logic        peer_ready_sync;
  logic        acknowledge_sync;
  logic [6:0]  idle_count;
  logic        armed;
  logic [52:0] frame_shift;
  logic        frame_parity;
  logic        frame_complete;
  logic        frame_reply;
  logic        frame_write;
  logic [3:0]  frame_hop;
  logic [10:0] frame_address;
  logic        frame_parity_bit;
  logic        frame_stop;
  logic [52:0] transmit_shift;
  logic        transmit_idle;
  logic        awaiting_reply;
  logic        reply_arrived;
  logic        frame_taken;
  logic        for_this_chip;
  logic        forward;
  logic        execute;
  logic        reject;
  logic [3:0]  hop_next;
  logic        parity_next;
  logic        reject_parity;
  logic        reply_parity;

  // core half out of reset
  sync_2ff u_peer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (peer_ready),
    .q    (peer_ready_sync)
  );

  // acknowledge from the core half
  sync_2ff u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (acknowledge_toggle),
    .q    (acknowledge_sync)
  );

  // count idle bits after reset
  assign armed = idle_count[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!armed) begin
      idle_count <= ring_din ? 7'd0 : idle_count + 7'd1;
    end
  end

  // receive shift register
  // The start bit marks a whole frame once it reaches the top bit, and the
  // register then restarts from the next bit. frame_parity is the XOR of every
  // bit held, which is 0 for a frame with good parity and a stop bit of 1.
  assign frame_complete = frame_shift[52];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_shift <= '0;
      frame_parity <= 1'b0;
    end else if (armed) begin
      frame_shift <= {frame_complete ? 52'd0 : frame_shift[51:0], ring_din};
      frame_parity <= (frame_parity & !frame_complete) ^ ring_din;
    end
  end

  // received fields
  assign frame_reply = frame_shift[51];
  assign frame_write = frame_shift[50];
  assign frame_hop = frame_shift[48:45];
  assign frame_address = frame_shift[44:34];
  assign frame_parity_bit = frame_shift[1];
  assign frame_stop = frame_shift[0];

  // decide on a whole frame, none while the core half is in reset
  assign transmit_idle = !(|transmit_shift);
  assign frame_taken = frame_complete && frame_stop && transmit_idle && peer_ready_sync;
  assign for_this_chip = !frame_reply && frame_hop == 4'd0;
  assign forward = frame_taken && !for_this_chip;
  assign execute = frame_taken && for_this_chip && !frame_parity;
  assign reject = frame_taken && for_this_chip && frame_parity;

  // forwarded hop and parity, so that a parity error stays visible downstream
  assign hop_next = frame_reply ? frame_hop : frame_hop - 4'd1;
  assign parity_next = frame_parity_bit ^ (^frame_hop) ^ (^hop_next);

  // fresh parity of the replies
  assign reject_parity = ^{1'b1, frame_write, 1'b1, frame_address, BAD_PARITY};
  assign reply_parity = ^{1'b1, transmit_shift[50], reply_status, transmit_shift[44:34], reply_data};

  // reply back from the core half
  assign reply_arrived = awaiting_reply && acknowledge_sync == request_toggle;

  // transmit shift register
  // An executed request waits here as a reply with its start bit still 0, which
  // keeps the line idle and holds the request fields for the core half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transmit_shift <= '0;
    end else if (reply_arrived) begin
      transmit_shift <= {1'b1, transmit_shift[51:50], reply_status, transmit_shift[48:34], reply_data, reply_parity, transmit_shift[0]};
    end else if (forward) begin
      transmit_shift <= {frame_shift[52:49], hop_next, frame_shift[44:2], parity_next, 1'b1};
    end else if (reject) begin
      transmit_shift <= {2'b11, frame_write, 1'b1, 4'd0, frame_address, BAD_PARITY, reject_parity, 1'b1};
    end else if (execute) begin
      transmit_shift <= {2'b01, frame_shift[50], 1'b0, 4'd0, frame_shift[44:2], 2'b01};
    end else if (!awaiting_reply) begin
      transmit_shift <= {transmit_shift[51:0], 1'b0};
    end
  end

  assign ring_dout = transmit_shift[52];

  // request handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      awaiting_reply <= 1'b0;
    end else if (execute) begin
      request_toggle <= !request_toggle;
      awaiting_reply <= 1'b1;
    end else if (reply_arrived) begin
      awaiting_reply <= 1'b0;
    end
  end

  // held request fields
  assign request_write = transmit_shift[50];
  assign request_address = transmit_shift[44:34];
  assign request_data = transmit_shift[33:2];

  // assertions sample the resets only to disable themselves
  /* verilator lint_off SYNCASYNCNET */
  // no request leaves while the core half is in reset
  assert property (@(posedge clk) disable iff (!rst_n) $changed(request_toggle) |-> $past(peer_ready_sync));

  // the line stays idle until the idle run is seen
  assert property (@(posedge clk) disable iff (!rst_n) !armed |-> !ring_dout);

  // a request waits with the line idle
  assert property (@(posedge clk) disable iff (!rst_n) awaiting_reply |-> !ring_dout);
  /* verilator lint_on SYNCASYNCNET */

endmodule
