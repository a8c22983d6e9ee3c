// Trigger concentrator chip with its pad ring

module tcc_chip (
  input  wire         CLK,
  input  wire         RST_N,
  input  wire         RING_RST_N,
  input  wire         A_CLK,
  input  wire         B_CLK,
  input  wire         C_CLK,
  input  wire  [12:0] A_DATA,
  input  wire  [12:0] B_DATA,
  input  wire  [12:0] C_DATA,
  input  wire         RING_CLK,
  input  wire         RING_DIN,
  output wire         RING_DOUT,
  output wire         OUT_CLK,
  output wire  [15:0] OUT_DATA,
  input  wire         TEST_MODE,
  input  wire         SCAN_EN,
  input  wire         BIST_MODE
);

  logic        clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        a_clk;
  logic        b_clk;
  logic        c_clk;
  logic [12:0] a_data;
  logic [12:0] b_data;
  logic [12:0] c_data;
  logic        ring_clk;
  logic        ring_din;
  logic        ring_dout;
  logic        out_clk;
  logic [15:0] out_data;
  logic        test_mode;
  logic        scan_en;
  logic        bist_mode;
  logic [15:0] scan_in;

  // input pins onto the pad pins
  // The simulator refuses an input port on an inout pad pin, so each input pin
  // reaches its pad through a net of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] pad_a_data;
  wire [12:0] pad_b_data;
  wire [12:0] pad_c_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        pad_clk;
  wire        pad_rst_n;
  wire        pad_ring_rst_n;
  wire        pad_a_clk;
  wire        pad_b_clk;
  wire        pad_c_clk;
  wire        pad_ring_clk;
  wire        pad_ring_din;
  wire        pad_test_mode;
  wire        pad_scan_en;
  wire        pad_bist_mode;

  assign pad_a_data = A_DATA;
  assign pad_b_data = B_DATA;
  assign pad_c_data = C_DATA;
  assign pad_clk = CLK;
  assign pad_rst_n = RST_N;
  assign pad_ring_rst_n = RING_RST_N;
  assign pad_a_clk = A_CLK;
  assign pad_b_clk = B_CLK;
  assign pad_c_clk = C_CLK;
  assign pad_ring_clk = RING_CLK;
  assign pad_ring_din = RING_DIN;
  assign pad_test_mode = TEST_MODE;
  assign pad_scan_en = SCAN_EN;
  assign pad_bist_mode = BIST_MODE;

  // The pad supply pins stay open here and are joined to the rings by the
  // floorplan's global connections.
  /* verilator lint_off PINMISSING */

  // west: port A, CLK and resets
  sg13g2_IOPadIn u_pad_a_data_0 (.pad(pad_a_data[0]), .p2c(a_data[0]));
  sg13g2_IOPadIn u_pad_a_data_1 (.pad(pad_a_data[1]), .p2c(a_data[1]));
  sg13g2_IOPadIn u_pad_a_data_2 (.pad(pad_a_data[2]), .p2c(a_data[2]));
  sg13g2_IOPadIn u_pad_a_data_3 (.pad(pad_a_data[3]), .p2c(a_data[3]));
  sg13g2_IOPadIn u_pad_a_data_4 (.pad(pad_a_data[4]), .p2c(a_data[4]));
  sg13g2_IOPadIn u_pad_a_data_5 (.pad(pad_a_data[5]), .p2c(a_data[5]));
  sg13g2_IOPadIn u_pad_a_data_6 (.pad(pad_a_data[6]), .p2c(a_data[6]));
  sg13g2_IOPadIn u_pad_a_data_7 (.pad(pad_a_data[7]), .p2c(a_data[7]));
  sg13g2_IOPadIn u_pad_a_data_8 (.pad(pad_a_data[8]), .p2c(a_data[8]));
  sg13g2_IOPadIn u_pad_a_data_9 (.pad(pad_a_data[9]), .p2c(a_data[9]));
  sg13g2_IOPadIn u_pad_a_data_10 (.pad(pad_a_data[10]), .p2c(a_data[10]));
  sg13g2_IOPadIn u_pad_a_data_11 (.pad(pad_a_data[11]), .p2c(a_data[11]));
  sg13g2_IOPadIn u_pad_a_data_12 (.pad(pad_a_data[12]), .p2c(a_data[12]));
  sg13g2_IOPadIn u_pad_a_clk (.pad(pad_a_clk), .p2c(a_clk));
  sg13g2_IOPadIn u_pad_clk (.pad(pad_clk), .p2c(clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(pad_rst_n), .p2c(rst_n));
  sg13g2_IOPadIn u_pad_ring_rst_n (.pad(pad_ring_rst_n), .p2c(ring_rst_n));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  // south: port B and test pins
  sg13g2_IOPadIn u_pad_b_data_0 (.pad(pad_b_data[0]), .p2c(b_data[0]));
  sg13g2_IOPadIn u_pad_b_data_1 (.pad(pad_b_data[1]), .p2c(b_data[1]));
  sg13g2_IOPadIn u_pad_b_data_2 (.pad(pad_b_data[2]), .p2c(b_data[2]));
  sg13g2_IOPadIn u_pad_b_data_3 (.pad(pad_b_data[3]), .p2c(b_data[3]));
  sg13g2_IOPadIn u_pad_b_data_4 (.pad(pad_b_data[4]), .p2c(b_data[4]));
  sg13g2_IOPadIn u_pad_b_data_5 (.pad(pad_b_data[5]), .p2c(b_data[5]));
  sg13g2_IOPadIn u_pad_b_data_6 (.pad(pad_b_data[6]), .p2c(b_data[6]));
  sg13g2_IOPadIn u_pad_b_data_7 (.pad(pad_b_data[7]), .p2c(b_data[7]));
  sg13g2_IOPadIn u_pad_b_data_8 (.pad(pad_b_data[8]), .p2c(b_data[8]));
  sg13g2_IOPadIn u_pad_b_data_9 (.pad(pad_b_data[9]), .p2c(b_data[9]));
  sg13g2_IOPadIn u_pad_b_data_10 (.pad(pad_b_data[10]), .p2c(b_data[10]));
  sg13g2_IOPadIn u_pad_b_data_11 (.pad(pad_b_data[11]), .p2c(b_data[11]));
  sg13g2_IOPadIn u_pad_b_data_12 (.pad(pad_b_data[12]), .p2c(b_data[12]));
  sg13g2_IOPadIn u_pad_b_clk (.pad(pad_b_clk), .p2c(b_clk));
  sg13g2_IOPadIn u_pad_test_mode (.pad(pad_test_mode), .p2c(test_mode));
  // read only by the scan chains, which are stitched after synthesis
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(pad_scan_en), .p2c(scan_en));
  sg13g2_IOPadIn u_pad_bist_mode (.pad(pad_bist_mode), .p2c(bist_mode));
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // north: port C and the ring
  sg13g2_IOPadIn u_pad_c_data_0 (.pad(pad_c_data[0]), .p2c(c_data[0]));
  sg13g2_IOPadIn u_pad_c_data_1 (.pad(pad_c_data[1]), .p2c(c_data[1]));
  sg13g2_IOPadIn u_pad_c_data_2 (.pad(pad_c_data[2]), .p2c(c_data[2]));
  sg13g2_IOPadIn u_pad_c_data_3 (.pad(pad_c_data[3]), .p2c(c_data[3]));
  sg13g2_IOPadIn u_pad_c_data_4 (.pad(pad_c_data[4]), .p2c(c_data[4]));
  sg13g2_IOPadIn u_pad_c_data_5 (.pad(pad_c_data[5]), .p2c(c_data[5]));
  sg13g2_IOPadIn u_pad_c_data_6 (.pad(pad_c_data[6]), .p2c(c_data[6]));
  sg13g2_IOPadIn u_pad_c_data_7 (.pad(pad_c_data[7]), .p2c(c_data[7]));
  sg13g2_IOPadIn u_pad_c_data_8 (.pad(pad_c_data[8]), .p2c(c_data[8]));
  sg13g2_IOPadIn u_pad_c_data_9 (.pad(pad_c_data[9]), .p2c(c_data[9]));
  sg13g2_IOPadIn u_pad_c_data_10 (.pad(pad_c_data[10]), .p2c(c_data[10]));
  sg13g2_IOPadIn u_pad_c_data_11 (.pad(pad_c_data[11]), .p2c(c_data[11]));
  sg13g2_IOPadIn u_pad_c_data_12 (.pad(pad_c_data[12]), .p2c(c_data[12]));
  sg13g2_IOPadIn u_pad_c_clk (.pad(pad_c_clk), .p2c(c_clk));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(pad_ring_clk), .p2c(ring_clk));
  sg13g2_IOPadIn u_pad_ring_din (.pad(pad_ring_din), .p2c(ring_din));
  sg13g2_IOPadOut16mA u_pad_ring_dout (.pad(RING_DOUT), .c2p(ring_dout));
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

  // east: output
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(OUT_DATA[0]), .c2p(out_data[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(OUT_DATA[1]), .c2p(out_data[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(OUT_DATA[2]), .c2p(out_data[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(OUT_DATA[3]), .c2p(out_data[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(OUT_DATA[4]), .c2p(out_data[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(OUT_DATA[5]), .c2p(out_data[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(OUT_DATA[6]), .c2p(out_data[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(OUT_DATA[7]), .c2p(out_data[7]));
  sg13g2_IOPadOut16mA u_pad_out_data_8 (.pad(OUT_DATA[8]), .c2p(out_data[8]));
  sg13g2_IOPadOut16mA u_pad_out_data_9 (.pad(OUT_DATA[9]), .c2p(out_data[9]));
  sg13g2_IOPadOut16mA u_pad_out_data_10 (.pad(OUT_DATA[10]), .c2p(out_data[10]));
  sg13g2_IOPadOut16mA u_pad_out_data_11 (.pad(OUT_DATA[11]), .c2p(out_data[11]));
  sg13g2_IOPadOut16mA u_pad_out_data_12 (.pad(OUT_DATA[12]), .c2p(out_data[12]));
  sg13g2_IOPadOut16mA u_pad_out_data_13 (.pad(OUT_DATA[13]), .c2p(out_data[13]));
  sg13g2_IOPadOut16mA u_pad_out_data_14 (.pad(OUT_DATA[14]), .c2p(out_data[14]));
  sg13g2_IOPadOut16mA u_pad_out_data_15 (.pad(OUT_DATA[15]), .c2p(out_data[15]));
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(OUT_CLK), .c2p(out_clk));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  /* verilator lint_on PINMISSING */

  // scan inputs share the port A and B data pins
  assign scan_in = {b_data[2:0], a_data};

  tcc_core u_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .ring_rst_n(ring_rst_n),
    .a_clk     (a_clk),
    .b_clk     (b_clk),
    .c_clk     (c_clk),
    .a_data    (a_data),
    .b_data    (b_data),
    .c_data    (c_data),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_dout (ring_dout),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .test_mode (test_mode),
    .bist_mode (bist_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
