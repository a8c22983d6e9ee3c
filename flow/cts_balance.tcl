# Clock balance of the port registers

# The input pads switch far slower falling than rising at the slow corner
# (0.74 ns against 0.14 ns at A_CLK), so registers on the falling edge of a
# port clock see it later than those on the rising edge. The tree builder
# balances one edge only. A buffer in front of the rising-edge port registers
# on each of their leaf nets brings both sets within reach of their mean.
proc delay_clock_pins { pattern cell name } {
  set by_net [dict create]
  foreach inst [get_cells $pattern] {
    set pin [get_pins -of_objects $inst -filter "direction == input && is_clock"]
    if { [llength $pin] != 1 } {
      continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net pins} $by_net {
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${name}_buf -net_name ${name}_net
    incr count
  }
  puts "cts: $count $cell in front of [llength [get_cells $pattern]] registers matching $pattern"
}
