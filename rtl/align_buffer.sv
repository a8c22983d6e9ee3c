// Alignment buffer of one port

module align_buffer
  import tcc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             phase,
  input  logic                   scan_en,
  input  logic                   run_active,
  input  logic [7:0]             delay,
  input  logic [WORD_BITS-1:0]   pop_word,
  input  logic                   pop_present,
  input  logic                   pop_flagged,
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [7:0]             bist_addr,
  input  logic [31:0]            bist_din,
  output logic [31:0]            sram_dout,
  output logic [3*CODE_BITS-1:0] aligned_codes,
  output logic [TAG_BITS-1:0]    aligned_tag,
  output logic                   aligned_present,
  output logic                   aligned_flagged
);

  localparam int PRESENT_BIT = WORD_BITS;
  localparam int FLAGGED_BIT = WORD_BITS + 1;

  logic [7:0]  write_address;
  logic        wrapped;
  logic        write_cycle;
  logic        read_cycle;
  logic [7:0]  address;
  logic [31:0] write_word;
  logic        read_written;
  logic [TAG_BITS-1:0] stored_tag;
  logic        stored_present;
  logic        stored_flagged;
  logic        written_held;
  logic [31:0] ram_dout;
  logic        bist_read;
  logic        capture_clk;
  logic        count_clk;
  logic        aligned_clk;

  // write in phase 0, read in phase 1
  assign write_cycle = run_active && phase == 2'd0;
  assign read_cycle = run_active && phase == 2'd1;
  assign address = write_cycle ? write_address : write_address - delay;
  assign write_word = {4'b0, pop_flagged, pop_present, pop_word};

  sram_256x32 u_sram (
    .clk      (clk),
    .men      (write_cycle || read_cycle),
    .wen      (write_cycle),
    .ren      (read_cycle),
    .addr     (address),
    .din      (write_word),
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

  // count frames since run
  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (!run_active || phase == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      wrapped <= 1'b0;
    end else if (!run_active) begin
      write_address <= '0;
      wrapped <= 1'b0;
    end else begin
      write_address <= write_address + 8'd1;
      wrapped <= wrapped || write_address == 8'd255;
    end
  end

  // flag entries written since run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_written <= 1'b0;
    end else begin
      read_written <= wrapped || delay <= write_address;
    end
  end

  // take the aligned word beside the SRAM
  clock_gate u_aligned_gate (
    .clk        (clk),
    .enable     (run_active && phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk  (aligned_clk)
  );

  always_ff @(posedge aligned_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_codes <= '0;
      stored_tag <= '0;
      stored_present <= 1'b0;
      stored_flagged <= 1'b0;
      written_held <= 1'b0;
    end else begin
      aligned_codes <= ram_dout[WORD_BITS-1:5];
      stored_tag <= ram_dout[4:2];
      stored_present <= ram_dout[PRESENT_BIT];
      stored_flagged <= ram_dout[FLAGGED_BIT];
      written_held <= read_written;
    end
  end

  // mark entries not yet written
  assign aligned_present = stored_present && written_held;
  assign aligned_tag = stored_tag & {TAG_BITS{aligned_present}};
  assign aligned_flagged = stored_flagged && written_held;

  // check BIST port switches
  functional_idle_for_bist : assert property (@(posedge clk)
    !(write_cycle || read_cycle) || (!bist_en && !$past(bist_en)));

  functional_idle_after_access : assert property (@(posedge clk)
    !$past(write_cycle || read_cycle) || !bist_en);

endmodule
