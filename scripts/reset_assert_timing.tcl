# Timing of clocked reset assertion

set name "reset assert"
set corner $::env(RESET_CORNER)
set mode [file rootname [file tail $::env(RESET_SDC)]]
set setup_limit 0.832
set hold_limit 0.0

# Read the layout and the corner's views
foreach lef $::env(RESET_LEFS) {
  read_lef $lef
}
read_def $::env(RESET_DEF)
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)

# Time the clear and preset arcs of the registers
# The timer leaves a register's arc from its reset pin to Q out by default,
# and the flow never sees these paths. RESET_CLEAR_ARCS=0 leaves them out, as
# a failing case.
set arcs [expr { [info exists ::env(RESET_CLEAR_ARCS)] ? $::env(RESET_CLEAR_ARCS) : 1 }]
set sta_preset_clear_arcs_enabled $arcs
report_worst_slack -max -digits 3
puts "$name: [file tail $::env(RESET_DEF)], corner $corner, extracted [file tail $::env(RESET_SPEF)], constraints $mode, clear arcs $arcs"

# Each group: the register that launches the reset, and registers whose Q it
# clears, so that every path through them has passed a clear arc
set groups {
  {bridge "u_core.u_reset_bridge.u_retime.stage2*" {u_core.u_reg_bank.bridge_state* u_core.u_reg_bank.decode_wait*}}
  {port_a "u_core.u_reg_bank.port_reset*" {u_core.u_datapath.u_port_a.margin_count* u_core.u_datapath.u_port_a.u_fifo.read_binary*}}
  {port_b "u_core.u_reg_bank.port_reset*" {u_core.u_datapath.u_port_b.margin_count* u_core.u_datapath.u_port_b.u_fifo.read_binary*}}
  {port_c "u_core.u_reg_bank.port_reset*" {u_core.u_datapath.u_port_c.margin_count* u_core.u_datapath.u_port_c.u_fifo.read_binary*}}
}

# Worst slack of the paths from a launch through cleared outputs
proc worst_through { launch cleared kind } {
  set paths [find_timing_paths -from $launch -through $cleared -path_delay $kind -group_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set failures 0
foreach group $groups {
  lassign $group label launch_pattern cleared_patterns
  set launch [get_cells -quiet $launch_pattern]
  set cleared {}
  foreach pattern $cleared_patterns {
    foreach cell [get_cells -quiet $pattern] {
      set cleared [concat $cleared [get_pins -quiet [get_full_name $cell]/Q]]
    }
  }
  if { [llength $launch] == 0 || [llength $cleared] == 0 } {
    puts "$name: FAIL $label: [llength $launch] launch registers and [llength $cleared] cleared outputs found"
    incr failures
    continue
  }

  # Check setup at the slow corner and hold at every corner
  set kinds [expr { [string match slow* $corner] ? {max min} : {min} }]
  foreach kind $kinds {
    set limit [expr { $kind eq "max" ? $setup_limit : $hold_limit }]
    set check [expr { $kind eq "max" ? "setup" : "hold" }]
    set result [worst_through $launch $cleared $kind]
    if { $result eq "" } {
      puts "$name: FAIL $label $check: no path from [llength $launch] launch registers through [llength $cleared] cleared outputs"
      incr failures
      continue
    }
    lassign $result slack endpoint
    set verdict [expr { $slack >= $limit ? "PASS" : "FAIL" }]
    puts [format "%s: %s %s %s slack %+.3f ns (limit %+.3f) at %s, through %d cleared outputs" \
      $name $verdict $label $check $slack $limit $endpoint [llength $cleared]]
    if { $verdict eq "FAIL" } {
      incr failures
    }
  }
}

if { $failures == 0 } {
  puts "$name: PASS $mode $corner"
} else {
  puts "$name: FAIL $mode $corner, $failures groups"
  exit 1
}
