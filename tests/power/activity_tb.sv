// Activity dump of the workload window

`timescale 1ns / 1ps

module tcc_activity_tb;

  tcc_tb tcc_tb ();

  string vcd_file;
  real from_ns;
  real to_ns;

  // The signals come from the group file, written out by the load script
  // into the build folder, so that the harness never names a register itself.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)) begin
      $error("ACTIVITY FAIL: +activity_from_ns and +activity_to_ns are both needed");
      $finish;
    end
    if (to_ns <= from_ns) begin
      $error("ACTIVITY FAIL: the window %0.1f to %0.1f ns is empty", from_ns, to_ns);
      $finish;
    end
    $dumpfile(vcd_file);

    // dump the window alone
    #(from_ns);
    `include "activity_signals.svh"
    $display("activity: dumping to %s from %0.1f ns", vcd_file, $realtime);
    #(to_ns - from_ns);
    $dumpoff;
    $display("activity: dump stopped at %0.1f ns", $realtime);
  end

endmodule
