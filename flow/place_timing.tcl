# Placed timing and flow checks at the slow corner

set failures 0

define_corners slow
foreach lib [split [string trim $::env(TIMING_LIBS)]] {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)

# estimate wires from the placement
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

puts "place timing: $::env(TIMING_SDC) on [file tail $::env(TIMING_DB)], ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# every endpoint constrained, every register clocked
# A forwarded clock's own port is a clock source, not an endpoint, so it is
# left out of the unconstrained ones.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] } {
      lappend clock_ports [get_property $source full_name]
    }
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_lines {}
set spare_pins 0
foreach line [split [sta::redirect_string_end] \n] {
  set line [string trim $line]
  if { $line eq "" || [lsearch -exact $clock_ports $line] >= 0 } {
    continue
  }
  # The spare flip-flops have their clock tied low on purpose, and so does
  # no other register
  if { [regexp {^spare_c[0-9]+_flop_[0-9]+/CLK$} $line] } {
    incr spare_pins
    continue
  }
  lappend setup_lines $line
}
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^spare_c[0-9]+_flop_[0-9]+$} [$inst getName]] } {
    incr spare_flops
  }
}
set problems [lsearch -all -inline -not -regexp $setup_lines {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$}]
if { $spare_pins > 0 } {
  if { $spare_pins != $spare_flops } {
    lappend problems "$spare_pins spare clock pins unclocked, but the layout has $spare_flops spare flops"
  }
  set problems [lsearch -all -inline -not -exact $problems "Warning: There are $spare_pins unclocked register/latch pins."]
}
if { [llength $problems] } {
  puts "place check: FAIL constraints\n[join $setup_lines \n]"
  incr failures
} else {
  puts "place check: PASS constraints: no unconstrained endpoint but clock ports ($clock_ports), no unclocked register\
    but the $spare_flops spare flops, no loop"
}

# every supply pin on a supply net
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open_supplies] } {
  puts "place check: FAIL supplies: [llength $open_supplies] open supply pins, such as [lrange $open_supplies 0 4]"
  incr failures
} else {
  puts "place check: PASS supplies: every supply pin is on a net"
}

# legal placement, macros included
if { [catch { check_placement -verbose } message] } {
  puts "place check: FAIL placement: $message"
  incr failures
} else {
  puts "place check: PASS placement: legal, macros included"
}

# worst paths, one per endpoint group
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 4 -digits 3

if { $failures } {
  puts "place check: $failures failures"
  exit 1
}
