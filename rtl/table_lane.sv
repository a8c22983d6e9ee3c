// Table lane of one port

module table_lane
  import tcc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [1:0]                         phase,
  input  logic                               scan_en,
  input  logic                               run_active,
  input  logic [3*CODE_BITS-1:0]             aligned_codes,
  input  logic                               bist_en,
  input  logic                               bist_men,
  input  logic                               bist_wen,
  input  logic                               bist_ren,
  input  logic [8:0]                         bist_addr,
  input  logic [31:0]                        bist_din,
  output logic [31:0]                        sram_dout,
  output logic [ENERGY_BITS+GROUP_BITS-1:0]  cell_0,
  output logic [ENERGY_BITS+GROUP_BITS-1:0]  cell_1,
  output logic [ENERGY_BITS+GROUP_BITS-1:0]  cell_2
);

  localparam int ENTRY_BITS = ENERGY_BITS + GROUP_BITS;

  logic [CODE_BITS-1:0] code;
  logic [31:0]          ram_dout;
  logic                 bist_read;
  logic                 capture_clk;
  logic                 first_clk;
  logic                 second_clk;
  logic                 third_clk;

  // pick this phase's code
  always_comb begin
    case (phase)
      2'd0: code = aligned_codes[3*CODE_BITS-1:2*CODE_BITS];
      2'd1: code = aligned_codes[2*CODE_BITS-1:CODE_BITS];
      default: code = aligned_codes[CODE_BITS-1:0];
    endcase
  end

  sram_512x32 u_sram (
    .clk      (clk),
    .men      (run_active),
    .wen      (1'b0),
    .ren      (run_active),
    .addr     ({phase, code}),
    .din      ('0),
    .dout     (ram_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // capture BIST-port reads beside the SRAM
  // The ring and the BIST engine take the word one cycle later from here,
  // so that no path starts at the SRAM's slow output and crosses the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
    end else begin
      bist_read <= bist_en && bist_men && bist_ren;
    end
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (bist_read),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_dout <= '0;
    end else begin
      sram_dout <= ram_dout;
    end
  end

  // hold cell 0 from phase 1
  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_0 <= '0;
    end else begin
      cell_0 <= ram_dout[ENTRY_BITS-1:0];
    end
  end

  // hold cell 1 from phase 2
  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_1 <= '0;
    end else begin
      cell_1 <= ram_dout[ENTRY_BITS-1:0];
    end
  end

  // hold cell 2 from phase 0
  clock_gate u_third_gate (
    .clk        (clk),
    .enable     (phase == 2'd0),
    .test_enable(scan_en),
    .gated_clk  (third_clk)
  );

  always_ff @(posedge third_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_2 <= '0;
    end else begin
      cell_2 <= ram_dout[ENTRY_BITS-1:0];
    end
  end

  // check BIST port switches
  functional_idle_for_bist : assert property (@(posedge clk)
    !run_active || (!bist_en && !$past(bist_en)));

  functional_idle_after_access : assert property (@(posedge clk)
    !$past(run_active) || !bist_en);

endmodule
