// Group threshold ECO logic

// Its inputs are register outputs and next-state nets of the release 1.0
// netlist, and its outputs replace those next-state nets. The threshold
// register itself is added by the layout script.
module threshold_cone (
  // register bank state
  input  logic [2:0]  bridge_state,
  input  logic [2:0]  run_state,
  input  logic        run,
  input  logic        command_write,
  input  logic [10:0] command_address,
  input  logic [22:0] reply_data,
  // frame phase and ranked results
  input  logic [1:0]  phase,
  input  logic [22:0] first_sum,
  input  logic        first_present,
  input  logic [22:0] second_sum,
  input  logic        second_present,
  // threshold register
  input  logic [22:0] threshold,
  output logic [22:0] threshold_next,
  // next-state nets of release 1.0 and their replacements
  input  logic [22:0] reply_next_old,
  output logic [22:0] reply_next,
  input  logic [27:0] word_next_old,
  output logic [27:0] word_next
);

  localparam logic [2:0] BRIDGE_DECODE = 3'd1;
  localparam logic [2:0] RUN_READY = 3'd2;
  localparam logic [2:0] RUN_RUNNING = 3'd5;
  localparam logic [10:0] GROUP_THRESHOLD = 11'h61A;

  logic settled;
  logic decode_ready;
  logic selected;
  logic threshold_write;
  logic threshold_read;
  logic load;
  logic first_qualified;
  logic second_qualified;

  // decode a ring access to the threshold
  assign settled = (run_state == RUN_READY && !run) || (run_state == RUN_RUNNING && run);
  assign decode_ready = bridge_state == BRIDGE_DECODE && settled;
  assign selected = command_address == GROUP_THRESHOLD;
  assign threshold_write = decode_ready && command_write && selected;
  assign threshold_read = decode_ready && !command_write && selected;

  assign threshold_next = threshold_write ? reply_data : threshold;

  // The address reads 0 in release 1.0, so the threshold is OR-ed into the
  // old reply value there.
  assign reply_next = reply_next_old | (threshold & {23{threshold_read}});

  // gate each ranked result
  // The word register stores the word XOR the idle word, and a result with
  // no group (code 0, location 127) is stored as 14 zero bits.
  assign load = phase == 2'd2;
  assign first_qualified = first_present && first_sum >= threshold;
  assign second_qualified = second_present && second_sum >= threshold;
  assign word_next[27:14] = (load && !first_qualified) ? 14'd0 : word_next_old[27:14];
  assign word_next[13:0] = (load && !second_qualified) ? 14'd0 : word_next_old[13:0];

endmodule
