// Trigger concentrator core

module tcc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        a_clk,
  input  logic        b_clk,
  input  logic        c_clk,
  input  logic [12:0] a_data,
  input  logic [12:0] b_data,
  input  logic [12:0] c_data,
  input  logic        ring_clk,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        out_clk,
  output logic [15:0] out_data,
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic        scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic        a_clock;
  logic        b_clock;
  logic        c_clock;
  logic        ring_clock;
  logic        core_rst_n;
  logic        bridge_arst_n;
  logic        bridge_rst_n;
  logic        bridge_caught_rst_n;
  logic        ring_side_rst_n;
  logic [2:0]  port_arst_n;
  logic        a_wr_rst_n;
  logic        b_wr_rst_n;
  logic        c_wr_rst_n;
  logic        a_rd_rst_n;
  logic        b_rd_rst_n;
  logic        c_rd_rst_n;
  logic        bist_mode_sync;
  logic [1:0]  phase;
  logic        run_active;
  logic [7:0]  delay_a;
  logic [7:0]  delay_b;
  logic [7:0]  delay_c;
  logic [2:0]  out_shift;
  logic [tcc_pkg::SUM_BITS-1:0] group_threshold;
  logic [2:0]  port_reset;
  logic [15:0] datapath_out_data;
  logic [5:0]  sram_bist_en;
  logic [5:0]  sram_bist_men;
  logic [5:0]  sram_bist_wen;
  logic [5:0]  sram_bist_ren;
  logic [8:0]  sram_bist_addr [6];
  logic [31:0] sram_bist_din [6];
  logic [31:0] sram_dout [6];
  logic [2:0]  parity_error;
  logic [2:0]  underrun;
  logic [2:0]  overrun;
  logic        tag_mismatch;
  logic [2:0]  started;
  logic [11:0] aligned_tags;
  logic        bridge_ready;
  logic        request_toggle;
  logic        request_write;
  logic [10:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        reply_status;
  logic [31:0] reply_data;
  logic        bist_start;
  logic        bist_active;
  logic        bist_busy;
  logic        bist_done;
  logic [5:0]  bist_fail;
  logic [8:0]  bist_fail_address [6];
  logic [5:0]  bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [8:0]  bist_address;
  logic        bist_data;

  // every register on CLK in test mode
  clock_mux u_clock_a (
    .clk0   (a_clk),
    .clk1   (clk),
    .sel    (test_mode),
    .clk_out(a_clock)
  );

  clock_mux u_clock_b (
    .clk0   (b_clk),
    .clk1   (clk),
    .sel    (test_mode),
    .clk_out(b_clock)
  );

  clock_mux u_clock_c (
    .clk0   (c_clk),
    .clk1   (clk),
    .sel    (test_mode),
    .clk_out(c_clock)
  );

  clock_mux u_clock_ring (
    .clk0   (ring_clk),
    .clk1   (clk),
    .sel    (test_mode),
    .clk_out(ring_clock)
  );

  // core reset
  reset_sync u_reset_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (core_rst_n)
  );

  // ring bridge resets, both halves from either pin
  // In test mode only RST_N reaches the synchroniser flops, so that they shift.
  assign bridge_arst_n = rst_n && (ring_rst_n || test_mode);

  // The core half takes RING_RST_N at CLK edges, so that the table and register
  // strobes decoded from its state never change between edges.
  reset_sync_edge u_reset_bridge (
    .clk           (clk),
    .arst_n        (rst_n),
    .capture_arst_n(bridge_arst_n),
    .test_mode     (test_mode),
    .test_rst_n    (rst_n),
    .caught_rst_n  (bridge_caught_rst_n),
    .rst_n         (bridge_rst_n)
  );

  reset_sync u_reset_ring (
    .clk       (ring_clock),
    .arst_n    (bridge_arst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (ring_side_rst_n)
  );

  // port resets, chip reset or soft reset
  // The soft reset bits are scanned registers, so they are masked in test mode.
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      port_arst_n[port] = rst_n && (!port_reset[port] || test_mode);
    end
  end

  reset_sync u_reset_a_write (
    .clk       (a_clock),
    .arst_n    (port_arst_n[0]),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (a_wr_rst_n)
  );

  reset_sync u_reset_b_write (
    .clk       (b_clock),
    .arst_n    (port_arst_n[1]),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (b_wr_rst_n)
  );

  reset_sync u_reset_c_write (
    .clk       (c_clock),
    .arst_n    (port_arst_n[2]),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (c_wr_rst_n)
  );

  reset_sync u_reset_a_read (
    .clk       (clk),
    .arst_n    (port_arst_n[0]),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (a_rd_rst_n)
  );

  reset_sync u_reset_b_read (
    .clk       (clk),
    .arst_n    (port_arst_n[1]),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (b_rd_rst_n)
  );

  reset_sync u_reset_c_read (
    .clk       (clk),
    .arst_n    (port_arst_n[2]),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (c_rd_rst_n)
  );

  // BIST_MODE into the core clock
  sync_2ff u_bist_mode_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (bist_mode),
    .q    (bist_mode_sync)
  );

  // frame phase
  frame_counter u_frame_counter (
    .clk  (clk),
    .rst_n(core_rst_n),
    .phase(phase)
  );

  datapath u_datapath (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .phase         (phase),
    .run_active    (run_active),
    .delay_a       (delay_a),
    .delay_b       (delay_b),
    .delay_c       (delay_c),
    .out_shift     (out_shift),
    .group_threshold(group_threshold),
    .a_clk         (a_clock),
    .b_clk         (b_clock),
    .c_clk         (c_clock),
    .a_wr_rst_n    (a_wr_rst_n),
    .b_wr_rst_n    (b_wr_rst_n),
    .c_wr_rst_n    (c_wr_rst_n),
    .a_rd_rst_n    (a_rd_rst_n),
    .b_rd_rst_n    (b_rd_rst_n),
    .c_rd_rst_n    (c_rd_rst_n),
    .a_data        (a_data),
    .b_data        (b_data),
    .c_data        (c_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .out_clk       (out_clk),
    .out_data      (datapath_out_data),
    .sram_bist_en  (sram_bist_en),
    .sram_bist_men (sram_bist_men),
    .sram_bist_wen (sram_bist_wen),
    .sram_bist_ren (sram_bist_ren),
    .sram_bist_addr(sram_bist_addr),
    .sram_bist_din (sram_bist_din),
    .sram_dout     (sram_dout),
    .parity_error  (parity_error),
    .underrun      (underrun),
    .overrun       (overrun),
    .tag_mismatch  (tag_mismatch),
    .started       (started),
    .aligned_tags  (aligned_tags)
  );

  ring_link u_ring_link (
    .clk               (ring_clock),
    .rst_n             (ring_side_rst_n),
    .peer_ready        (bridge_ready),
    .ring_din          (ring_din),
    .ring_dout         (ring_dout),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .reply_status      (reply_status),
    .reply_data        (reply_data)
  );

  reg_bank u_reg_bank (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bridge_rst_n      (bridge_rst_n),
    .ready_rst_n       (bridge_caught_rst_n),
    .phase             (phase),
    .scan_en           (scan_en),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .bridge_ready      (bridge_ready),
    .acknowledge_toggle(acknowledge_toggle),
    .reply_status      (reply_status),
    .reply_data        (reply_data),
    .run_active        (run_active),
    .delay_a           (delay_a),
    .delay_b           (delay_b),
    .delay_c           (delay_c),
    .out_shift         (out_shift),
    .group_threshold   (group_threshold),
    .port_reset        (port_reset),
    .parity_error      (parity_error),
    .underrun          (underrun),
    .overrun           (overrun),
    .tag_mismatch      (tag_mismatch),
    .started           (started),
    .aligned_tags      (aligned_tags),
    .bist_mode         (bist_mode_sync),
    .bist_start        (bist_start),
    .bist_active       (bist_active),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address),
    .bist_memory_enable(bist_memory_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .sram_bist_en      (sram_bist_en),
    .sram_bist_men     (sram_bist_men),
    .sram_bist_wen     (sram_bist_wen),
    .sram_bist_ren     (sram_bist_ren),
    .sram_bist_addr    (sram_bist_addr),
    .sram_bist_din     (sram_bist_din),
    .table_dout        (sram_dout[3:5])
  );

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    .active       (bist_active),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .fail_address (bist_fail_address),
    .memory_enable(bist_memory_enable),
    .write_enable (bist_write_enable),
    .read_enable  (bist_read_enable),
    .address      (bist_address),
    .data         (bist_data),
    .sram_dout    (sram_dout)
  );

  // scan outputs onto OUT_DATA in test mode
  assign scan_out = '0;
  assign out_data = test_mode ? scan_out : datapath_out_data;

endmodule
