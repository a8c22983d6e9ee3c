// Clock gate checks

`timescale 1ns / 1ps

package tcc_gate_check_pkg;

  // How a gate's enable follows the frame
  // every_frame     high in phase P of every frame, low in the other phases
  // while_running   high in phase P of a frame with the datapath running, else low
  // unless_running  high in phase P, and in every phase of a frame with the datapath stopped
  // event_load      loads on events and has no phase (-1), so only its test enable and its
  //                 clock are checked
  typedef enum {every_frame, while_running, unless_running, event_load} load_rule;

  typedef struct {
    string    pattern;
    string    group;
    int       phase;
    load_rule rule;
  } gate_kind;

  // Gate kinds, with the groups of the power document's table of gated registers
  // A pattern matches a gate whose hierarchical name contains it, and * stands for any text.
  // Every gate must match exactly one line.
  gate_kind kinds [$] = '{
    '{"u_crossbar.u_cell_gate",        "Crossbar register",          0, every_frame},
    '{"u_crossbar.u_frame_gate",       "Crossbar frame flags",       2, every_frame},
    '{"u_rank.u_rank_gate",            "Cell ranking",               1, every_frame},
    '{"u_group_tree.u_first_gate",     "Group tree stage 1",         1, every_frame},
    '{"u_group_tree.u_second_gate",    "Group tree stage 2",         2, every_frame},
    '{"u_top2.u_rank_gate",            "Top-two ranking",            0, every_frame},
    '{"u_top2.u_result_gate",          "Top-two result",             1, every_frame},
    '{"u_output.u_word_gate",          "Encoder word",               2, every_frame},
    '{"u_lane_*.u_first_gate",         "Lane cell 0",                1, every_frame},
    '{"u_lane_*.u_second_gate",        "Lane cell 1",                2, every_frame},
    '{"u_lane_*.u_third_gate",         "Lane cell 2",                0, every_frame},
    '{"u_align_*.u_aligned_gate",      "Alignment staging",          2, while_running},
    '{"u_align_*.u_count_gate",        "Alignment write counter",    1, unless_running},
    '{"u_capture_gate",                "BIST read capture",         -1, event_load},
    '{"u_reg_bank.u_setting*.u_gate",  "Delays and threshold",      -1, event_load},
    '{"u_reg_bank.u_counter*.u_gate",  "Status counters",           -1, event_load},
    '{"u_mbist.u_engine_gate",         "Memory BIST controller",    -1, event_load},
    '{"u_reg_bank.u_command_gate",     "Ring bridge command",       -1, event_load},
    '{"u_reg_bank.u_reply_gate",       "Ring bridge reply",         -1, event_load}
  };

  // Tallies over all gates, which a bench can read at its end
  int gates = 0;
  int failures = 0;
  longint test_enable_passes = 0;

  // Frame at the last rising edge of CLK, which tcc_gate_frame sets at that edge for the gates
  // to judge it at the falling edge after it, and the time of the last SCAN_EN change
  realtime edge_time = -1.0;
  bit armed = 1'b0;
  bit phase_known = 1'b0;
  int edge_phase = 0;
  realtime frame_start = -1.0;
  logic scan_enable_at_edge;
  realtime scan_enable_changed = -1.0;

  // Running flag of the current frame, as the first gate that shows it gave it
  realtime run_frame = -1.0;
  bit run_value;
  string run_source;

  function automatic int find(string text, string piece, int from);
    for (int at = from; at + piece.len() <= text.len(); at++)
      if (text.substr(at, at + piece.len() - 1) == piece)
        return at;
    return -1;
  endfunction

  // Find the pieces between the stars in order
  function automatic bit name_matches(string name, string pattern);
    int from = 0;
    int start = 0;
    for (int index = 0; index <= pattern.len(); index++) begin
      if (index == pattern.len() || pattern[index] == "*") begin
        if (index > start) begin
          string piece = pattern.substr(start, index - 1);
          int found = find(name, piece, from);
          if (found < 0)
            return 1'b0;
          from = found + piece.len();
        end
        start = index + 1;
      end
    end
    return 1'b1;
  endfunction

endpackage

// Frame phase from the chip's pins
// OUT_CLK rises at the edge that ends phase 0, so an edge after one at which OUT_CLK rose is in
// phase 1, and the count goes on from there. The frame is known only while OUT_CLK confirms each
// phase 0. It is lost at every change of RST_N or TEST_MODE, and is found again at the first
// OUT_CLK rise after RST_N rises (the frame counter waits in phase 0 for the core reset, which is
// released two edges after the pin). While TEST_MODE is 1 OUT_CLK is CLK itself and shows no
// frame, so no phase rule is judged in test mode, although the gates keep their rules there.
module tcc_gate_frame (
  input logic clock,
  input logic reset_n,
  input logic test_mode,
  input logic scan_enable,
  input logic out_clock
);

  import tcc_gate_check_pkg::*;

  realtime out_clock_rise = -1.0;
  realtime mode_changed = -1.0;
  realtime previous_edge = -1.0;
  int reset_edges = 0;

  always @(posedge out_clock)
    out_clock_rise = $realtime;

  always @(posedge reset_n or negedge reset_n or posedge test_mode or negedge test_mode)
    mode_changed = $realtime;

  always @(posedge scan_enable or negedge scan_enable)
    scan_enable_changed = $realtime;

  // Arm once the first reset has been low for two edges, as the pin assertions do, because a
  // netlist starts from random or unknown latches
  always @(posedge clock) begin
    realtime now;
    now = $realtime;
    if (!armed && reset_n === 1'b0) begin
      reset_edges++;
      armed = reset_edges >= 2;
    end

    // find the phase of this edge
    if (reset_n !== 1'b1 || test_mode !== 1'b0 || mode_changed >= previous_edge) begin
      phase_known = 1'b0;
    end else if (previous_edge >= 0.0 && out_clock_rise == previous_edge) begin
      phase_known = 1'b1;
      edge_phase = 1;
      frame_start = previous_edge;
    end else if (phase_known && edge_phase == 0) begin
      phase_known = 1'b0;
    end else if (phase_known) begin
      edge_phase = (edge_phase + 1) % 3;
      if (edge_phase == 0)
        frame_start = now;
    end

    scan_enable_at_edge = scan_enable;
    previous_edge = now;
    edge_time = now;
  end

endmodule

// Checks of one clock gate
// The enable is judged by the gated clock, which passes an edge exactly where the latch held the
// enable or the test enable high at it. That is the enable that the registers see, free of any
// race at the edge, and it leaves each gate with two small blocks, which keeps the checks cheap in
// the simulators.
module tcc_gate_assertions (
  input logic clock,
  input logic test_enable,
  input logic gated_clock
);

  // Keep the checker apart, so that Verilator still inlines the gates into the design. A gate
  // with the checker inside was too large for that, and the design then ran at half speed.
  /* verilator no_inline_module */

  import tcc_gate_check_pkg::*;

  // Messages per gate before the rest are only counted
  localparam int MESSAGE_LIMIT = 4;

  // The name of this checker in the bind below, which is cut from the path, since the
  // simulators add a block name of their own after it
  localparam string INSTANCE = ".u_gate_check";

  // Kind of this gate, from the table
  string name;
  string group;
  int phase = -1;
  load_rule rule = event_load;
  int messages = 0;

  // Falling edge before the edge under judgement, with the test enable then
  realtime judged_time = -1.0;
  logic test_enable_sample;
  int gated_rises = 0;
  int gated_rises_judged = 0;

  function automatic void fail(string message);
    failures++;
    messages++;
    if (messages <= MESSAGE_LIMIT)
      $error("BENCH FAIL clock gate %s: %s at the CLK edge of %0.3f ns", name, message, edge_time);
  endfunction

  function automatic string load_name(bit loaded);
    return loaded ? "passed" : "held";
  endfunction

  // Compare the running flag with the other gates of the frame
  function automatic void report_run(bit value);
    if (run_frame != frame_start) begin
      run_frame = frame_start;
      run_value = value;
      run_source = name;
    end else if (value !== run_value) begin
      fail($sformatf("shows the datapath %s in the frame from %0.3f ns, where %s showed it %s",
                     value ? "running" : "stopped", frame_start, run_source,
                     run_value ? "running" : "stopped"));
    end
  endfunction

  // Find the gate's kind
  initial begin
    string path;
    int hits;
    hits = 0;
    path = $sformatf("%m");
    name = path;
    for (int at = path.len() - INSTANCE.len(); at > 0; at--)
      if (path.substr(at, at + INSTANCE.len() - 1) == INSTANCE) begin
        name = path.substr(0, at - 1);
        break;
      end
    gates++;
    foreach (kinds[index])
      if (name_matches(name, kinds[index].pattern)) begin
        hits++;
        group = kinds[index].group;
        phase = kinds[index].phase;
        rule = kinds[index].rule;
      end
    if (hits != 1) begin
      rule = event_load;
      $error("BENCH FAIL clock gate %s matches %0d lines of the gate table", name, hits);
      failures++;
    end
  end

  always @(posedge gated_clock)
    gated_rises++;

  // Judge the edge at the falling edge after it, once every event of its time step has happened
  // The test enable follows SCAN_EN alone, so the one sampled at the falling edge before holds at
  // the edge, unless SCAN_EN changed in between, and such an edge is not judged. The test enable
  // and the gated clock are checked in every state once armed, resets and test mode included.
  // The phase rules are judged only where the frame is known, which leaves out resets, the first
  // cycles after them and test mode, and only with the test enable low. A BIST run stays
  // checked: the datapath is stopped then, and every rule below holds with it stopped.
  always @(negedge clock) begin
    int rises;
    bit loaded;
    rises = gated_rises - gated_rises_judged;
    gated_rises_judged = gated_rises;
    loaded = rises != 0;
    if (armed && judged_time >= 0.0 && edge_time > judged_time
        && !(scan_enable_changed >= judged_time && scan_enable_changed <= edge_time)) begin

      // check the test enable and the gated clock
      if (test_enable_sample !== scan_enable_at_edge)
        fail($sformatf("test enable (SCE) %b while SCAN_EN is %b", test_enable_sample, scan_enable_at_edge));
      if (rises > 1)
        fail($sformatf("%0d rising edges of GCLK at one CLK edge", rises));
      if (test_enable_sample === 1'b1) begin
        if (loaded)
          test_enable_passes++;
        else
          fail("GCLK held at a CLK edge with the test enable high");
      end

      // check the phase rule
      if (phase_known && test_enable_sample === 1'b0) begin
        case (rule)
          every_frame:
            if (loaded != (edge_phase == phase))
              fail($sformatf("GCLK %s at an edge of phase %0d, where %s loads in phase %0d only",
                             load_name(loaded), edge_phase, group, phase));
          while_running:
            if (edge_phase == phase)
              report_run(loaded);
            else if (loaded)
              fail($sformatf("GCLK passed at an edge of phase %0d, where %s loads in phase %0d only",
                             edge_phase, group, phase));
          unless_running:
            if (edge_phase != phase)
              report_run(!loaded);
            else if (!loaded)
              fail($sformatf("GCLK held at an edge of phase %0d, where %s loads in every phase %0d",
                             edge_phase, group, phase));
          default: ;
        endcase
      end
    end
    test_enable_sample = test_enable;
    judged_time = $realtime;
  end

endmodule

bind tcc_chip tcc_gate_frame u_gate_frame (
  .clock(CLK),
  .reset_n(RST_N),
  .test_mode(TEST_MODE),
  .scan_enable(SCAN_EN),
  .out_clock(OUT_CLK)
);

bind sg13g2_slgcp_1 tcc_gate_assertions u_gate_check (
  .clock(CLK),
  .test_enable(SCE),
  .gated_clock(GCLK)
);
