# Hand-off constraints read back on the netlist and its parasitics

set sdc_file $::env(HANDOFF_SDC)
set spef_file $::env(HANDOFF_SPEF)
set name $::env(HANDOFF_NAME)
set failures 0

proc verdict { item ok text } {
  global failures
  if { $ok } {
    puts "handoff check: PASS $item: $text"
  } else {
    puts "handoff check: FAIL $item: $text"
    incr failures
  }
}

# Run a command and return the warnings and errors that it printed
proc messages_of { command } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $command } error]
  set text [sta::redirect_string_end]
  if { $status } {
    append text "Error: $error\n"
  }
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

# Read the kit's views and the netlist
foreach lib [split [string trim $::env(HANDOFF_LIBS)]] {
  read_liberty $lib
}
puts "handoff check: reading $::env(HANDOFF_NETLIST)"
set messages [messages_of { read_verilog $::env(HANDOFF_NETLIST) }]
set messages [concat $messages [messages_of { link_design tcc_chip }]]

# The physical cells without a timing view link as black boxes
set boxes {}
set others {}
foreach message $messages {
  if { [regexp {^Warning 198: .* module (\S+) not found} $message -> module] } {
    lappend boxes $module
  } else {
    lappend others $message
  }
}
verdict "netlist $name" [expr {[llength $others] == 0 && [llength [get_cells -quiet *]] > 0}] \
  "[llength [get_cells *]] cells, black boxes {[lsort -unique $boxes]}, [llength $others] other messages"
foreach message $others {
  puts $message
}

# Annotate the parasitics
puts "handoff check: reading $spef_file"
set messages [messages_of { read_spef $spef_file }]
verdict "spef $name" [expr {[llength $messages] == 0}] "[file tail $spef_file], [llength $messages] warnings"
foreach message [lrange $messages 0 9] {
  puts $message
}

# Read the constraints
puts "handoff check: reading $sdc_file"
set messages [messages_of { read_sdc $sdc_file }]
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
verdict "sdc $name" [expr {[llength $messages] == 0 && [llength $clocks] > 0}] \
  "[file tail $sdc_file], [llength $messages] warnings, clocks {$clocks}"
foreach message $messages {
  puts $message
}

# Time the mode as sign-off does
set_propagated_clock [all_clocks]
set setup_wns [format %.3f [worst_slack -max]]
set setup_tns [format %.3f [total_negative_slack -max]]
set hold_wns [format %.3f [worst_slack -min]]
set hold_tns [format %.3f [total_negative_slack -min]]
puts "handoff check: timing $name: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns (ns)"

if { $failures } {
  exit 1
}
