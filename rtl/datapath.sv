// Trigger concentrator datapath

module datapath
  import tcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        run_active,
  input  logic [7:0]  delay_a,
  input  logic [7:0]  delay_b,
  input  logic [7:0]  delay_c,
  input  logic [2:0]  out_shift,
  input  logic [SUM_BITS-1:0] group_threshold,
  input  logic        a_clk,
  input  logic        b_clk,
  input  logic        c_clk,
  input  logic        a_wr_rst_n,
  input  logic        b_wr_rst_n,
  input  logic        c_wr_rst_n,
  input  logic        a_rd_rst_n,
  input  logic        b_rd_rst_n,
  input  logic        c_rd_rst_n,
  input  logic [12:0] a_data,
  input  logic [12:0] b_data,
  input  logic [12:0] c_data,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        out_clk,
  output logic [15:0] out_data,
  input  logic [5:0]  sram_bist_en,
  input  logic [5:0]  sram_bist_men,
  input  logic [5:0]  sram_bist_wen,
  input  logic [5:0]  sram_bist_ren,
  input  logic [8:0]  sram_bist_addr [6],
  input  logic [31:0] sram_bist_din [6],
  output logic [31:0] sram_dout [6],
  output logic [2:0]  parity_error,
  output logic [2:0]  underrun,
  output logic [2:0]  overrun,
  output logic        tag_mismatch,
  output logic [2:0]  started,
  output logic [11:0] aligned_tags
);

  localparam int CELL_BITS = ENERGY_BITS + GROUP_BITS;

  logic [2:0][WORD_BITS-1:0]                pop_word;
  logic [2:0]                               pop_present;
  logic [2:0]                               pop_flagged;
  logic [2:0][3*CODE_BITS-1:0]              aligned_codes;
  logic [2:0][TAG_BITS-1:0]                 aligned_tag;
  logic [2:0]                               aligned_present;
  logic [2:0]                               aligned_flagged;
  logic [CELLS-1:0][CELL_BITS-1:0]          lane_cells;
  logic [CELLS-1:0][ENERGY_BITS-1:0]        energy;
  logic [CELLS-1:0][GROUP_BITS-1:0]         group;
  logic [CELLS-1:0]                         cell_present;
  logic [TAG_BITS-1:0]                      crossing_tag;
  logic                                     crossing_error;
  logic [CELLS-1:0][CELLS-1:0]              ahead;
  logic [NUM_GROUPS-1:0][SUM_BITS-1:0]      group_sum;
  logic [NUM_GROUPS-1:0]                    group_present;
  logic [NUM_GROUPS-1:0][LOCATION_BITS-1:0] group_location;
  logic [SUM_BITS-1:0]                      first_sum;
  logic [LOCATION_BITS-1:0]                 first_location;
  logic                                     first_present;
  logic [SUM_BITS-1:0]                      second_sum;
  logic [LOCATION_BITS-1:0]                 second_location;
  logic                                     second_present;

  // port receivers
  port_rx u_port_a (
    .port_clk    (a_clk),
    .port_rst_n  (a_wr_rst_n),
    .port_data   (a_data),
    .clk         (clk),
    .rst_n       (a_rd_rst_n),
    .core_rst_n  (rst_n),
    .phase       (phase),
    .pop_word    (pop_word[0]),
    .pop_present (pop_present[0]),
    .pop_flagged (pop_flagged[0]),
    .parity_error(parity_error[0]),
    .underrun    (underrun[0]),
    .overrun     (overrun[0]),
    .started     (started[0])
  );

  port_rx u_port_b (
    .port_clk    (b_clk),
    .port_rst_n  (b_wr_rst_n),
    .port_data   (b_data),
    .clk         (clk),
    .rst_n       (b_rd_rst_n),
    .core_rst_n  (rst_n),
    .phase       (phase),
    .pop_word    (pop_word[1]),
    .pop_present (pop_present[1]),
    .pop_flagged (pop_flagged[1]),
    .parity_error(parity_error[1]),
    .underrun    (underrun[1]),
    .overrun     (overrun[1]),
    .started     (started[1])
  );

  port_rx u_port_c (
    .port_clk    (c_clk),
    .port_rst_n  (c_wr_rst_n),
    .port_data   (c_data),
    .clk         (clk),
    .rst_n       (c_rd_rst_n),
    .core_rst_n  (rst_n),
    .phase       (phase),
    .pop_word    (pop_word[2]),
    .pop_present (pop_present[2]),
    .pop_flagged (pop_flagged[2]),
    .parity_error(parity_error[2]),
    .underrun    (underrun[2]),
    .overrun     (overrun[2]),
    .started     (started[2])
  );

  // alignment buffers
  align_buffer u_align_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .scan_en        (scan_en),
    .run_active     (run_active),
    .delay          (delay_a),
    .pop_word       (pop_word[0]),
    .pop_present    (pop_present[0]),
    .pop_flagged    (pop_flagged[0]),
    .bist_en        (sram_bist_en[0]),
    .bist_men       (sram_bist_men[0]),
    .bist_wen       (sram_bist_wen[0]),
    .bist_ren       (sram_bist_ren[0]),
    .bist_addr      (sram_bist_addr[0][7:0]),
    .bist_din       (sram_bist_din[0]),
    .sram_dout      (sram_dout[0]),
    .aligned_codes  (aligned_codes[0]),
    .aligned_tag    (aligned_tag[0]),
    .aligned_present(aligned_present[0]),
    .aligned_flagged(aligned_flagged[0])
  );

  align_buffer u_align_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .scan_en        (scan_en),
    .run_active     (run_active),
    .delay          (delay_b),
    .pop_word       (pop_word[1]),
    .pop_present    (pop_present[1]),
    .pop_flagged    (pop_flagged[1]),
    .bist_en        (sram_bist_en[1]),
    .bist_men       (sram_bist_men[1]),
    .bist_wen       (sram_bist_wen[1]),
    .bist_ren       (sram_bist_ren[1]),
    .bist_addr      (sram_bist_addr[1][7:0]),
    .bist_din       (sram_bist_din[1]),
    .sram_dout      (sram_dout[1]),
    .aligned_codes  (aligned_codes[1]),
    .aligned_tag    (aligned_tag[1]),
    .aligned_present(aligned_present[1]),
    .aligned_flagged(aligned_flagged[1])
  );

  align_buffer u_align_c (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .scan_en        (scan_en),
    .run_active     (run_active),
    .delay          (delay_c),
    .pop_word       (pop_word[2]),
    .pop_present    (pop_present[2]),
    .pop_flagged    (pop_flagged[2]),
    .bist_en        (sram_bist_en[2]),
    .bist_men       (sram_bist_men[2]),
    .bist_wen       (sram_bist_wen[2]),
    .bist_ren       (sram_bist_ren[2]),
    .bist_addr      (sram_bist_addr[2][7:0]),
    .bist_din       (sram_bist_din[2]),
    .sram_dout      (sram_dout[2]),
    .aligned_codes  (aligned_codes[2]),
    .aligned_tag    (aligned_tag[2]),
    .aligned_present(aligned_present[2]),
    .aligned_flagged(aligned_flagged[2])
  );

  assign aligned_tags = {
    aligned_present[2], aligned_tag[2],
    aligned_present[1], aligned_tag[1],
    aligned_present[0], aligned_tag[0]
  };

  // table lanes
  table_lane u_lane_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .scan_en      (scan_en),
    .run_active   (run_active),
    .aligned_codes(aligned_codes[0]),
    .bist_en      (sram_bist_en[3]),
    .bist_men     (sram_bist_men[3]),
    .bist_wen     (sram_bist_wen[3]),
    .bist_ren     (sram_bist_ren[3]),
    .bist_addr    (sram_bist_addr[3]),
    .bist_din     (sram_bist_din[3]),
    .sram_dout    (sram_dout[3]),
    .cell_0       (lane_cells[0]),
    .cell_1       (lane_cells[1]),
    .cell_2       (lane_cells[2])
  );

  table_lane u_lane_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .scan_en      (scan_en),
    .run_active   (run_active),
    .aligned_codes(aligned_codes[1]),
    .bist_en      (sram_bist_en[4]),
    .bist_men     (sram_bist_men[4]),
    .bist_wen     (sram_bist_wen[4]),
    .bist_ren     (sram_bist_ren[4]),
    .bist_addr    (sram_bist_addr[4]),
    .bist_din     (sram_bist_din[4]),
    .sram_dout    (sram_dout[4]),
    .cell_0       (lane_cells[3]),
    .cell_1       (lane_cells[4]),
    .cell_2       (lane_cells[5])
  );

  table_lane u_lane_c (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .scan_en      (scan_en),
    .run_active   (run_active),
    .aligned_codes(aligned_codes[2]),
    .bist_en      (sram_bist_en[5]),
    .bist_men     (sram_bist_men[5]),
    .bist_wen     (sram_bist_wen[5]),
    .bist_ren     (sram_bist_ren[5]),
    .bist_addr    (sram_bist_addr[5]),
    .bist_din     (sram_bist_din[5]),
    .sram_dout    (sram_dout[5]),
    .cell_0       (lane_cells[6]),
    .cell_1       (lane_cells[7]),
    .cell_2       (lane_cells[8])
  );

  // crossing register and cell order
  crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .scan_en        (scan_en),
    .run_active     (run_active),
    .aligned_tag    (aligned_tag),
    .aligned_present(aligned_present),
    .aligned_flagged(aligned_flagged),
    .lane_cells     (lane_cells),
    .energy         (energy),
    .group          (group),
    .cell_present   (cell_present),
    .crossing_tag   (crossing_tag),
    .crossing_error (crossing_error),
    .tag_mismatch   (tag_mismatch)
  );

  energy_rank u_rank (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase),
    .scan_en(scan_en),
    .energy (energy),
    .ahead  (ahead)
  );

  // group trees
  for (genvar group_index = 0; group_index < NUM_GROUPS; group_index++) begin : u_tree
    group_tree #(
      .GROUP(group_index)
    ) u_group_tree (
      .clk         (clk),
      .rst_n       (rst_n),
      .phase       (phase),
      .scan_en     (scan_en),
      .energy      (energy),
      .group       (group),
      .cell_present(cell_present),
      .ahead       (ahead),
      .sum         (group_sum[group_index]),
      .present     (group_present[group_index]),
      .location    (group_location[group_index])
    );
  end

  top2_select u_top2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .scan_en        (scan_en),
    .group_sum      (group_sum),
    .group_present  (group_present),
    .group_location (group_location),
    .first_sum      (first_sum),
    .first_location (first_location),
    .first_present  (first_present),
    .second_sum     (second_sum),
    .second_location(second_location),
    .second_present (second_present)
  );

  // output word and forwarded clock
  clock_div3 u_out_clock (
    .clk      (clk),
    .rst_n    (rst_n),
    .rise     (phase == 2'd0),
    .test_mode(test_mode),
    .clk_out  (out_clk)
  );

  output_tx u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .scan_en        (scan_en),
    .out_clk        (out_clk),
    .out_shift      (out_shift),
    .group_threshold(group_threshold),
    .crossing_tag   (crossing_tag),
    .crossing_error (crossing_error),
    .first_sum      (first_sum),
    .first_location (first_location),
    .first_present  (first_present),
    .second_sum     (second_sum),
    .second_location(second_location),
    .second_present (second_present),
    .out_data       (out_data)
  );

endmodule
