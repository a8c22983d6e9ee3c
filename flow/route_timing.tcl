# Stage timing and clock checks at one corner

set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set failures 0

define_corners $corner
foreach lib [split [string trim $::env(TIMING_LIBS)]] {
  read_liberty $lib
}
if { [info exists ::env(TIMING_DEF)] && $::env(TIMING_DEF) ne "" } {
  foreach lef [split [string trim $::env(TIMING_LEFS)]] {
    read_lef $lef
  }
  read_def $::env(TIMING_DEF)
  set layout $::env(TIMING_DEF)
} else {
  read_db $::env(TIMING_DB)
  set layout $::env(TIMING_DB)
}
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Take wires as far as the stage has them
# The routed stage runs in OpenROAD, whose timer has no sta::corners, and
# reads extracted wires, so only the estimates source the fitted values.
switch $stage {
  cts {
    source [file join [file dirname [info script]] wire_rc.tcl]
    estimate_parasitics -placement
    set wires "placement estimate"
  }
  grt {
    source [file join [file dirname [info script]] wire_rc.tcl]
    read_guides $::env(TIMING_GUIDES)
    estimate_parasitics -global_routing
    set wires "global routes"
  }
  default {
    # Scale the nominal rules' capacitance as the sign-off corners do
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(TIMING_SPEF)
    read_spef $::env(TIMING_SPEF)
    set wires "extracted wires, capacitance times $scale"
  }
}

puts "$stage timing: [file tail $::env(TIMING_SDC)] on [file tail $layout], $corner corner, $wires"
set setup_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e9 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e9 * [sta::total_negative_slack_cmd min]}]
puts [format "$stage timing: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns)" \
  $setup_wns $setup_tns $hold_wns $hold_tns]

# Clock latency of the registers on port paths
# Each clock's registers that capture from a data input or launch to a data
# output are compared with their own mean.
set latencies [dict create]
foreach port [get_ports {A_DATA* B_DATA* C_DATA* RING_DIN}] {
  foreach pin [get_fanout -from $port -endpoints_only] {
    if { [get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D" } {
      continue
    }
    set path_end [find_timing_paths -to $pin -path_delay max]
    if { $path_end eq "" || [$path_end target_clk] eq "NULL" } {
      continue
    }
    dict set latencies [get_name [$path_end target_clk]] [get_full_name $pin] \
      [expr {1e9 * [$path_end target_clk_delay]}]
  }
}
# A launching register's latency is read at its own data pin
foreach port [get_ports {OUT_DATA* RING_DOUT}] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if { [get_property $pin is_port] } {
      continue
    }
    set data_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/D"]
    if { $data_pin eq "" } {
      continue
    }
    set path_end [find_timing_paths -to $data_pin -path_delay max]
    if { $path_end eq "" || [$path_end target_clk] eq "NULL" } {
      continue
    }
    dict set latencies [get_name [$path_end target_clk]] [get_full_name $data_pin] \
      [expr {1e9 * [$path_end target_clk_delay]}]
  }
}
dict for {clock pins} $latencies {
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set spread 0.0
  set far ""
  dict for {pin value} $pins {
    if { abs($value - $mean) > $spread } {
      set spread [expr {abs($value - $mean)}]
      set far $pin
    }
  }
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.02 * $period, 0.300)}]
  set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
  if { $verdict eq "FAIL" } {
    incr failures
  }
  puts [format "$stage check: %s port registers of %-8s %3d, latency %.3f to %.3f, mean %.3f, farthest %.3f from it (%s), limit %.3f" \
    $verdict $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $mean $spread $far $limit]
}

# Clock latency and skew by clock
report_clock_latency -digits 3
report_clock_skew -digits 3

# Slew, capacitance and fanout limits, the scan enable's tree included
# The output pads' own pins are held to their tables in sign-off, since the
# board load lies beyond their Liberty limits, so they are counted apart.
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  sta::redirect_string_begin
  report_check_types $option -violators -digits 3
  set lines [split [sta::redirect_string_end] \n]
  set violations [lsearch -all -inline $lines {*VIOLATED*}]
  set pads [lsearch -all -inline $violations {u_pad_*/pad *}]
  set others [expr {[llength $violations] - [llength $pads]}]
  puts "$stage timing: $others $kind violations, [llength $pads] more on output pad pins"
  if { $others } {
    puts [join [lsearch -all -inline -not $violations {u_pad_*/pad *}] \n]
  }
}

# Scan enable tree, walked from the pad through its buffers and delay cells
set nets [list [[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c]]
set nets [list [[lindex $nets 0] getNet]]
set largest 0
set scan_pins 0
set tree_cells 0
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
        incr tree_cells
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "SCE" } {
        incr scan_pins
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  set nets $next
}
set verdict [expr {$largest <= 8 ? "PASS" : "FAIL"}]
if { $verdict eq "FAIL" } {
  incr failures
}
puts "$stage check: $verdict scan enable tree of $tree_cells cells to $scan_pins SCE pins, largest fanout $largest"

# Worst paths, one per group
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -digits 3

if { $failures } {
  puts "$stage check: $failures failures"
  exit 1
}
