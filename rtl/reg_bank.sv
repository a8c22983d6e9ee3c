// Register bank and core half of the ring bridge

module reg_bank
  import tcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_rst_n,
  input  logic        ready_rst_n,
  input  logic [1:0]  phase,
  input  logic        scan_en,
  // ring bridge
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [10:0] request_address,
  input  logic [31:0] request_data,
  output logic        bridge_ready,
  output logic        acknowledge_toggle,
  output logic        reply_status,
  output logic [31:0] reply_data,
  // datapath control
  output logic        run_active,
  output logic [7:0]  delay_a,
  output logic [7:0]  delay_b,
  output logic [7:0]  delay_c,
  output logic [2:0]  out_shift,
  output logic [SUM_BITS-1:0] group_threshold,
  output logic [2:0]  port_reset,
  // datapath status
  input  logic [2:0]  parity_error,
  input  logic [2:0]  underrun,
  input  logic [2:0]  overrun,
  input  logic        tag_mismatch,
  input  logic [2:0]  started,
  input  logic [11:0] aligned_tags,
  input  logic        bist_mode,
  // memory BIST engine
  output logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [5:0]  bist_fail,
  input  logic [8:0]  bist_fail_address [6],
  input  logic [5:0]  bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  // SRAM BIST ports, 0 to 2 alignment A to C, 3 to 5 table A to C
  output logic [5:0]  sram_bist_en,
  output logic [5:0]  sram_bist_men,
  output logic [5:0]  sram_bist_wen,
  output logic [5:0]  sram_bist_ren,
  output logic [8:0]  sram_bist_addr [6],
  output logic [31:0] sram_bist_din [6],
  input  logic [31:0] table_dout [3]
);

  localparam logic [31:0] REFUSED = 32'd1;

  // register offsets
  localparam logic [8:0] CONTROL = 9'h000;
  localparam logic [8:0] PORT_RESET = 9'h001;
  localparam logic [8:0] DELAY_A = 9'h002;
  localparam logic [8:0] DELAY_B = 9'h003;
  localparam logic [8:0] DELAY_C = 9'h004;
  localparam logic [8:0] OUT_SHIFT = 9'h005;
  localparam logic [8:0] STATUS = 9'h006;
  localparam logic [8:0] ID = 9'h007;
  localparam logic [8:0] BIST_ADDR_ALIGN_A = 9'h008;
  localparam logic [8:0] BIST_ADDR_ALIGN_B = 9'h009;
  localparam logic [8:0] BIST_ADDR_ALIGN_C = 9'h00A;
  localparam logic [8:0] BIST_ADDR_TABLE_A = 9'h00B;
  localparam logic [8:0] BIST_ADDR_TABLE_B = 9'h00C;
  localparam logic [8:0] BIST_ADDR_TABLE_C = 9'h00D;
  localparam logic [8:0] ALIGNED_TAGS = 9'h00E;
  localparam logic [8:0] FIRST_COUNTER = 9'h010;
  localparam logic [8:0] GROUP_THRESHOLD = 9'h01A;
  localparam int COUNTERS = 10;

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_DECODE,
    BRIDGE_ACCESS,
    BRIDGE_HOLD,
    BRIDGE_READ,
    BRIDGE_FINISH
  } bridge_state_t;

  typedef enum logic [2:0] {
    RUN_STOPPED,
    RUN_PORTS_ON,
    RUN_READY,
    RUN_PORTS_OFF,
    RUN_STARTING,
    RUN_RUNNING
  } run_state_t;

  logic                request_sync;
  bridge_state_t       bridge_state;
  logic                request_pending;
  logic                command_write;
  logic [10:0]         command_address;
  logic [8:0]          offset;
  logic [1:0]          lane;
  logic                table_selected;
  logic                start_requested;
  logic                run_requested;
  logic                table_refused;
  logic                control_refused;
  logic                refused;
  logic [1:0]          decode_wait;
  logic                decode_waited;
  logic                decode_ready;
  logic                register_write;
  logic [31:0]         read_value;
  logic [31:0]         lane_word;
  logic                table_access;
  logic [2:0]          table_enable;
  logic                run;
  run_state_t          run_state;
  logic [1:0]          guard;
  logic                guard_done;
  logic                settled;
  logic                bist_enable;
  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic                overrun_clear;
  logic                lost_crossing;
  logic                command_load;
  logic                command_clk;
  logic                reply_load;
  logic                reply_clk;
  logic [3:0]          setting_load;
  logic [3:0]          setting_clk;
  logic [COUNTERS-1:0] counter_load;
  logic [COUNTERS-1:0] counter_clk;

  // request toggle into the core clock
  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(bridge_rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  assign request_pending = request_sync != acknowledge_toggle;

  // this half out of reset, for the ring half
  // The flag falls as soon as a reset is caught, before it reaches this half
  // at a CLK edge, so that with CLK stopped the ring half takes no frame.
  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      bridge_ready <= 1'b0;
    end else begin
      bridge_ready <= bridge_rst_n;
    end
  end

  // take the held request
  // The ring half holds these fields until the acknowledge returns, and the
  // capture is enabled only by the synchronised toggle. reply_data first holds
  // the write data and is then replaced by the reply.
  assign command_load = bridge_state == BRIDGE_IDLE && request_pending;

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_load),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
    end else begin
      command_write <= request_write;
      command_address <= request_address;
    end
  end

  // decode the address
  assign lane = command_address[10:9];
  assign table_selected = lane != 2'b11;
  assign offset = command_address[8:0];
  assign start_requested = reply_data[8];
  assign run_requested = reply_data[0];

  // refusals
  // Starting the BIST together with run is refused too, so that the engine
  // never meets a datapath that is starting.
  assign table_refused = run || bist_busy;
  assign control_refused = offset == CONTROL && ((start_requested && (run || run_requested || !bist_mode || bist_busy)) || (run_requested && bist_busy));
  assign refused = table_selected ? table_refused : command_write && control_refused;

  // wait two cycles after the capture
  // RING_RST_N clears the ring half and its held fields at once, but reaches
  // this half two or three edges later. A request captured as the fields clear
  // is therefore dropped by that reset before it can act.
  assign decode_waited = decode_wait == 2'd2;

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      decode_wait <= '0;
    end else if (bridge_state != BRIDGE_DECODE) begin
      decode_wait <= '0;
    end else if (!decode_waited) begin
      decode_wait <= decode_wait + 2'd1;
    end
  end

  // execute only once the run sequence has settled
  assign decode_ready = bridge_state == BRIDGE_DECODE && decode_waited && settled;
  assign register_write = decode_ready && !table_selected && command_write && !control_refused;

  // bridge sequence
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      bridge_state <= BRIDGE_IDLE;
      acknowledge_toggle <= 1'b0;
    end else begin
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (request_pending) begin
            bridge_state <= BRIDGE_DECODE;
          end
        end
        BRIDGE_DECODE: begin
          if (decode_ready) begin
            bridge_state <= table_selected && !refused ? BRIDGE_ACCESS : BRIDGE_FINISH;
          end
        end
        BRIDGE_ACCESS: begin
          bridge_state <= BRIDGE_HOLD;
        end
        BRIDGE_HOLD: begin
          bridge_state <= BRIDGE_READ;
        end
        BRIDGE_READ: begin
          bridge_state <= BRIDGE_FINISH;
        end
        default: begin
          if (settled) begin
            bridge_state <= BRIDGE_IDLE;
            acknowledge_toggle <= !acknowledge_toggle;
          end
        end
      endcase
    end
  end

  // reply word
  assign reply_load = command_load
                   || (decode_ready && (refused || (!table_selected && !command_write)))
                   || (bridge_state == BRIDGE_READ && !command_write);

  clock_gate u_reply_gate (
    .clk        (clk),
    .enable     (reply_load),
    .test_enable(scan_en),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_data <= '0;
      reply_status <= 1'b0;
    end else if (command_load) begin
      reply_data <= request_data;
      reply_status <= 1'b0;
    end else if (decode_ready && refused) begin
      reply_data <= REFUSED;
      reply_status <= 1'b1;
    end else if (decode_ready) begin
      reply_data <= read_value;
    end else begin
      reply_data <= lane_word;
    end
  end

  // table word read back, captured beside its SRAM one cycle after the read
  always_comb begin
    case (lane)
      2'd0: lane_word = table_dout[0];
      2'd1: lane_word = table_dout[1];
      default: lane_word = table_dout[2];
    endcase
  end

  // table access through the BIST ports
  assign table_access = bridge_state == BRIDGE_ACCESS;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      table_enable[index] = table_access && lane == index[1:0];
    end
  end

  // BIST engine or table access onto the SRAM BIST ports
  assign sram_bist_en = {6{bist_enable}};

  always_comb begin
    for (int memory = 0; memory < 3; memory++) begin
      sram_bist_men[memory] = bist_memory_enable[memory];
      sram_bist_wen[memory] = bist_write_enable;
      sram_bist_ren[memory] = bist_read_enable;
      sram_bist_addr[memory] = bist_address;
      sram_bist_din[memory] = {32{bist_data}};
    end
    for (int memory = 3; memory < 6; memory++) begin
      sram_bist_men[memory] = bist_active ? bist_memory_enable[memory] : table_enable[memory - 3];
      sram_bist_wen[memory] = bist_active ? bist_write_enable : command_write;
      sram_bist_ren[memory] = bist_active ? bist_read_enable : !command_write;
      sram_bist_addr[memory] = bist_active ? bist_address : command_address[8:0];
      sram_bist_din[memory] = bist_active ? {32{bist_data}} : reply_data;
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      port_reset <= '0;
      out_shift <= '0;
    end else if (register_write) begin
      case (offset)
        CONTROL: run <= reply_data[0];
        PORT_RESET: port_reset <= reply_data[2:0];
        OUT_SHIFT: out_shift <= reply_data[2:0];
        default: ;
      endcase
    end
  end

  // delays and threshold, each loaded by its own write
  assign setting_load[0] = register_write && offset == DELAY_A;
  assign setting_load[1] = register_write && offset == DELAY_B;
  assign setting_load[2] = register_write && offset == DELAY_C;
  assign setting_load[3] = register_write && offset == GROUP_THRESHOLD;

  for (genvar setting = 0; setting < 4; setting++) begin : u_setting
    clock_gate u_gate (
      .clk        (clk),
      .enable     (setting_load[setting]),
      .test_enable(scan_en),
      .gated_clk  (setting_clk[setting])
    );
  end

  always_ff @(posedge setting_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      delay_a <= '0;
    end else begin
      delay_a <= reply_data[7:0];
    end
  end

  always_ff @(posedge setting_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      delay_b <= '0;
    end else begin
      delay_b <= reply_data[7:0];
    end
  end

  always_ff @(posedge setting_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      delay_c <= '0;
    end else begin
      delay_c <= reply_data[7:0];
    end
  end

  always_ff @(posedge setting_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      group_threshold <= '0;
    end else begin
      group_threshold <= reply_data[SUM_BITS-1:0];
    end
  end

  assign bist_start = register_write && offset == CONTROL && start_requested;

  // event counters, a write clears and wins over a count
  assign counter_event = {tag_mismatch, overrun, underrun, parity_error};

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] = register_write && offset == FIRST_COUNTER + 9'(index);
    end
  end

  // A counter loads on its clear, or on its event below the top count.
  for (genvar index = 0; index < COUNTERS; index++) begin : u_counter
    assign counter_load[index] = counter_clear[index] || (counter_event[index] && !(&counter[index]));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (counter_load[index]),
      .test_enable(scan_en),
      .gated_clk  (counter_clk[index])
    );

    always_ff @(posedge counter_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // lost crossing flag
  // An overrun in the cycle of a write to an OVERRUNS register sets the flag,
  // so that no overrun of one port can vanish by a clear of another's counter.
  assign overrun_clear = |counter_clear[8:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_crossing <= 1'b0;
    end else begin
      lost_crossing <= |overrun || (lost_crossing && !overrun_clear);
    end
  end

  // register read
  always_comb begin
    read_value = '0;
    case (offset)
      CONTROL: read_value[0] = run;
      PORT_RESET: read_value[2:0] = port_reset;
      DELAY_A: read_value[7:0] = delay_a;
      DELAY_B: read_value[7:0] = delay_b;
      DELAY_C: read_value[7:0] = delay_c;
      OUT_SHIFT: read_value[2:0] = out_shift;
      STATUS: read_value[13:0] = {lost_crossing, started, bist_fail, bist_done, bist_busy, bist_mode, run_active};
      ID: read_value = {CHIP_ID, 8'(NUM_GROUPS)};
      BIST_ADDR_ALIGN_A: read_value[8:0] = bist_fail_address[0];
      BIST_ADDR_ALIGN_B: read_value[8:0] = bist_fail_address[1];
      BIST_ADDR_ALIGN_C: read_value[8:0] = bist_fail_address[2];
      BIST_ADDR_TABLE_A: read_value[8:0] = bist_fail_address[3];
      BIST_ADDR_TABLE_B: read_value[8:0] = bist_fail_address[4];
      BIST_ADDR_TABLE_C: read_value[8:0] = bist_fail_address[5];
      ALIGNED_TAGS: read_value[11:0] = aligned_tags;
      9'h010: read_value[15:0] = counter[0];
      9'h011: read_value[15:0] = counter[1];
      9'h012: read_value[15:0] = counter[2];
      9'h013: read_value[15:0] = counter[3];
      9'h014: read_value[15:0] = counter[4];
      9'h015: read_value[15:0] = counter[5];
      9'h016: read_value[15:0] = counter[6];
      9'h017: read_value[15:0] = counter[7];
      9'h018: read_value[15:0] = counter[8];
      9'h019: read_value[15:0] = counter[9];
      GROUP_THRESHOLD: read_value[SUM_BITS-1:0] = group_threshold;
      default: read_value = '0;
    endcase
  end

  // run sequence
  // sram_bist_en switches only after both SRAM ports have been idle for three
  // cycles, and no access follows for three more. The datapath may still access
  // in the first cycle after run_active falls, so that wait is one cycle longer.
  assign guard_done = &guard;
  assign settled = (run_state == RUN_READY && !run) || (run_state == RUN_RUNNING && run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= RUN_STOPPED;
      guard <= '0;
      bist_enable <= 1'b0;
      run_active <= 1'b0;
    end else begin
      guard <= guard_done ? guard : guard + 2'd1;
      case (run_state)
        RUN_STOPPED: begin
          if (guard_done) begin
            run_state <= RUN_PORTS_ON;
            guard <= '0;
            bist_enable <= 1'b1;
          end
        end
        RUN_PORTS_ON: begin
          if (guard[1]) begin
            run_state <= RUN_READY;
          end
        end
        RUN_READY: begin
          if (run) begin
            run_state <= RUN_PORTS_OFF;
            guard <= '0;
          end
        end
        RUN_PORTS_OFF: begin
          if (!run) begin
            run_state <= RUN_READY;
          end else if (guard[1]) begin
            run_state <= RUN_STARTING;
            guard <= '0;
            bist_enable <= 1'b0;
          end
        end
        RUN_STARTING: begin
          if (!run) begin
            run_state <= RUN_STOPPED;
            guard <= '0;
          end else if (guard[1] && phase == 2'd2) begin
            run_state <= RUN_RUNNING;
            run_active <= 1'b1;
          end
        end
        default: begin
          if (!run && phase == 2'd2) begin
            run_state <= RUN_STOPPED;
            guard <= '0;
            run_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // assertions sample the resets only to disable themselves
  /* verilator lint_off SYNCASYNCNET */
  // both SRAM ports idle for three cycles around each switch of sram_bist_en
  assert property (@(posedge clk) disable iff (!rst_n) $changed(bist_enable) |-> ($past(run_active, 1) == 1'b0 && $past(run_active, 2) == 1'b0 && $past(run_active, 3) == 1'b0 && $past(run_active, 4) == 1'b0 && $past(sram_bist_men, 1) == '0 && $past(sram_bist_men, 2) == '0 && $past(sram_bist_men, 3) == '0));

  assert property (@(posedge clk) disable iff (!rst_n) ($changed(bist_enable) || $past(bist_enable, 1) != $past(bist_enable, 2) || $past(bist_enable, 2) != $past(bist_enable, 3)) |-> (run_active == 1'b0 && sram_bist_men == '0));

  // nothing touches a lane SRAM while its read word waits
  assert property (@(posedge clk) disable iff (!rst_n || !bridge_rst_n) bridge_state == BRIDGE_READ |-> $past(sram_bist_men == '0) && $stable(bist_enable));

  // the BIST port is used only while the functional port is switched off
  assert property (@(posedge clk) disable iff (!rst_n) sram_bist_men != '0 |-> bist_enable && !run_active);
  /* verilator lint_on SYNCASYNCNET */

endmodule
