# Latency paths at one corner

proc fail { message } {
  puts "latency error: $message"
  exit 1
}

# Check the inputs
foreach name {LATENCY_CORNER LATENCY_LIBS LATENCY_LAYOUT LATENCY_SPEF LATENCY_SDC} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(LATENCY_CORNER)
set libs [split [string trim $::env(LATENCY_LIBS)]]
set layout $::env(LATENCY_LAYOUT)
set lefs {}
if { [file extension $layout] eq ".def" } {
  if { ![info exists ::env(LATENCY_LEFS)] || [string trim $::env(LATENCY_LEFS)] eq "" } {
    fail "a DEF needs its LEFs in LATENCY_LEFS"
  }
  set lefs [split [string trim $::env(LATENCY_LEFS)]]
}
foreach file [concat $libs $lefs [list $layout $::env(LATENCY_SPEF) $::env(LATENCY_SDC)]] {
  if { ![file readable $file] } {
    fail "missing file $file"
  }
}
puts "latency: $corner corner, [file tail $layout], [file tail $::env(LATENCY_SPEF)],\
  [file tail $::env(LATENCY_SDC)]"

# Read the libraries, layout, parasitics and constraints
if { [catch {
  foreach lib $libs {
    read_liberty $lib
  }
  if { [llength $lefs] } {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $layout
  } else {
    read_verilog $layout
    link_design tcc_chip
  }
  read_spef $::env(LATENCY_SPEF)
  read_sdc $::env(LATENCY_SDC)
  set_propagated_clock [all_clocks]
} message] } {
  fail "reading the design: $message"
}

# Time the design
foreach clock {CLK A_CLK B_CLK C_CLK OUT_CLK OUT_CLK_PORT} {
  if { [get_clocks -quiet $clock] eq "" } {
    fail "clock $clock is not defined"
  }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set period [get_property [get_clocks CLK] period]
puts [format "latency corner: %s period %.4f" $corner $period]

# A pin's worst arrival of one edge of one clock, in ns
proc arrival { pin rise_fall min_max clock } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
  set name [get_full_name $pin]
  if { $path eq "NULL" } {
    fail "no $min_max $rise_fall arrival at $name"
  }
  if { ![regexp {^\d+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> source edge] } {
    fail "cannot read the arrival tag at $name: [$path tag]"
  }
  if { $source ne $clock || $edge ne "^" } {
    fail "arrival at $name is from $source $edge, not from the rising edge of $clock"
  }
  return [expr {1e9 * [$path arrival]}]
}

# Worst arrival of either transition
proc data_arrival { pin min_max clock } {
  set rise [arrival $pin rise $min_max $clock]
  set fall [arrival $pin fall $min_max $clock]
  return [expr {$min_max eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

# An input pin's edges are read at its pad cell, after the board driver
proc pad_pin { port_name } {
  foreach pin [get_pins -of_objects [get_nets $port_name]] {
    if { [$pin is_load] && [$pin is_leaf] } {
      return $pin
    }
  }
  fail "no pad cell on $port_name"
}

proc instance_pin { pin port_name } {
  set iterator [[$pin instance] pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other port_name] eq $port_name } {
      $iterator finish
      return $other
    }
  }
  $iterator finish
  fail "no $port_name pin on the instance of [get_full_name $pin]"
}

proc pins_of { pattern } {
  set pins [get_pins -quiet -hierarchical $pattern]
  if { [llength $pins] == 0 } {
    fail "no pins match $pattern"
  }
  return $pins
}

# Print a group's largest late value and smallest early value, each a list
# of {value pin} pairs
proc print_range { key late_values early_values } {
  if { [llength $late_values] == 0 || [llength $early_values] == 0 } {
    fail "path group $key is empty"
  }
  set late [lindex [lsort -real -index 0 -decreasing $late_values] 0]
  set early [lindex [lsort -real -index 0 -increasing $early_values] 0]
  puts [format "latency path: %s late %.4f early %.4f paths %d worst %s best %s" $key \
    [lindex $late 0] [lindex $early 0] [llength $late_values] [lindex $late 1] [lindex $early 1]]
}

# Report paths and read each one's start, end and capture edge
proc read_paths { from to min_max } {
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay $min_max -group_path_count 10000 \
    -endpoint_path_count 4 -format full -digits 4
  set text [sta::redirect_string_end]
  set number {-?\d+\.\d+}
  set paths {}
  set current {}
  foreach line [split $text \n] {
    if { [regexp {^\s*$} $line] || [regexp {^-+$} $line]
         || [regexp {^\s*Delay\s+Time\s+Description$} $line]
         || [regexp {^Path Group: } $line] } {
      continue
    }
    if { [regexp {^No paths found\.$} $line] } {
      fail "no $min_max paths from [get_full_name [lindex $from 0]]"
    }
    if { [regexp {^Startpoint: (\S+)} $line -> start] } {
      if { [dict size $current] } {
        lappend paths $current
      }
      set current [dict create start $start clocks {}]
      continue
    }
    if { ![dict size $current] } {
      fail "cannot parse report line before a path: $line"
    }
    if { [regexp {^Endpoint: (\S+)} $line -> end] } {
      dict set current end $end
    } elseif { [regexp {^\s+\((.*) clocked by (\S+)\)$} $line -> kind clock] } {
      dict set current end_clock $clock
    } elseif { [regexp {^Path Type: (max|min)$} $line -> type] } {
      dict set current type $type
    } elseif { [regexp "^\\s*$number\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)\$" $line -> time clock edge] } {
      dict lappend current clocks [list $clock $edge]
    } elseif { [regexp "^\\s*$number\\s+$number\\s+(clock network delay \\((propagated|ideal)\\)|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time)\$" $line] } {
    } elseif { [regexp "^\\s*$number\\s+$number\\s+\[\\^v\] input external delay\$" $line] } {
    } elseif { [regexp "^\\s*$number\\s+($number)\\s+\[\\^v\] (\\S+) \\(in\\)\$" $line -> time port] } {
      dict set current pin_time $time
    } elseif { [regexp "^\\s*$number\\s+$number\\s+\[\\^v\] \\S+ \\(\\S+\\)\$" $line] } {
    } elseif { [regexp "^\\s+$number\\s+\[\\^v\] \\S+ \\(\\S+\\)\$" $line] } {
    } elseif { [regexp "^\\s+($number)\\s+data arrival time\$" $line -> time] } {
      if { ![dict exists $current end_time] } {
        dict set current end_time $time
      }
    } elseif { [regexp "^\\s+$number\\s+data required time\$" $line] } {
    } elseif { [regexp "^\\s+$number\\s+slack \\((MET|VIOLATED)\\)\$" $line] } {
    } else {
      fail "cannot parse report line: $line"
    }
  }
  if { [dict size $current] } {
    lappend paths $current
  }
  foreach path $paths {
    foreach key {end end_clock type pin_time end_time} {
      if { ![dict exists $path $key] } {
        fail "report of the path from [dict get $path start] lacks its $key"
      }
    }
    if { [llength [dict get $path clocks]] != 2 } {
      fail "report of the path from [dict get $path start] lacks a clock edge"
    }
  }
  return $paths
}

# Port data pins to their first registers
# The half-word after a rising edge is taken by the falling-edge registers and
# the half after a falling edge by the FIFO on the next rising edge.
foreach port {A B C} {
  set data_pins {}
  foreach data_port [get_ports ${port}_DATA*] {
    foreach pin [get_fanout -from $data_port -endpoints_only] {
      if { [get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D" } {
        continue
      }
      lappend data_pins $pin
    }
  }
  if { [llength $data_pins] == 0 } {
    fail "no registers behind ${port}_DATA"
  }
  foreach half {first_half fifo} {
    set values($half,max) {}
    set values($half,min) {}
  }
  foreach min_max {max min} {
    foreach path [read_paths [get_ports ${port}_DATA*] $data_pins $min_max] {
      if { [string trimright [dict get $path end_clock] '] ne "${port}_CLK" } {
        fail "[dict get $path end] is clocked by [dict get $path end_clock], not ${port}_CLK"
      }
      # A clock name with a prime is the inverted clock of a falling-edge register
      lassign [lindex [dict get $path clocks] 1] capture_clock capture_edge
      set inverted [expr {[string index $capture_clock end] eq "'"}]
      set half [expr {($capture_edge eq "fall") != $inverted ? "first_half" : "fifo"}]
      lappend values($half,$min_max) \
        [list [expr {[dict get $path end_time] - [dict get $path pin_time]}] [dict get $path end]]
    }
  }
  foreach half {first_half fifo} {
    print_range $port.data_$half $values($half,max) $values($half,min)
  }
}

# Port clock to the write pointer, pointer to the core's synchroniser, and
# CLK to that synchroniser
# The pointer path is bounded by a maximum delay without clock latency, so
# its arrival is read with the latency and the setup taken from its check.
set clock_pad [pad_pin CLK]
foreach port {A B C} {
  set lower [string tolower $port]
  set port_pad [pad_pin ${port}_CLK]
  set sync_pins [pins_of "u_core.u_datapath.u_port_$lower.u_fifo.u_write_pointer_sync.stage1*/D"]
  foreach min_max {max min} {
    foreach key {clock_to_pointer pointer_to_synchroniser clock_to_synchroniser} {
      set group($key,$min_max) {}
    }
    set port_edge [arrival $port_pad rise $min_max ${port}_CLK]
    set clock_edge [arrival $clock_pad rise $min_max CLK]
    foreach data_pin $sync_pins {
      set path_end [find_timing_paths -to $data_pin -path_delay max]
      if { $path_end eq "" } {
        fail "no check at [get_full_name $data_pin]"
      }
      set setup [expr {1e9 * [$path_end margin]}]
      set start [[$path_end path] start_path]
      set pointer_clock [instance_pin [$start pin] CLK]
      set sync_clock [instance_pin $data_pin CLK]
      set launch [arrival $pointer_clock rise $min_max ${port}_CLK]
      set settled [data_arrival $data_pin $min_max ${port}_CLK]
      set capture [arrival $sync_clock rise $min_max CLK]
      lappend group(clock_to_pointer,$min_max) \
        [list [expr {$launch - $port_edge}] [get_full_name $pointer_clock]]
      lappend group(pointer_to_synchroniser,$min_max) \
        [list [expr {$settled + $setup - $launch}] [get_full_name $data_pin]]
      lappend group(clock_to_synchroniser,$min_max) \
        [list [expr {$capture - $clock_edge}] [get_full_name $sync_clock]]
    }
  }
  foreach key {clock_to_pointer pointer_to_synchroniser clock_to_synchroniser} {
    print_range $port.$key $group($key,max) $group($key,min)
  }
}

# Output stage to OUT_DATA, and CLK to OUT_CLK through the divider
# Only the half launched by the rising edge of OUT_CLK starts a word.
set out_clock_pin [sta::get_port_pin [get_ports OUT_CLK]]
set data_ports [get_ports OUT_DATA*]
foreach min_max {max min} {
  set clock_edge [arrival $clock_pad rise $min_max CLK]
  set forward_edge [arrival $out_clock_pin rise $min_max OUT_CLK_PORT]
  set group(clock_forward,$min_max) [list [list [expr {$forward_edge - $clock_edge}] OUT_CLK]]
  set group(register_to_pad,$min_max) {}
  set group(data_after_clock,$min_max) {}
  set path_ends [find_timing_paths -rise_from [get_clocks OUT_CLK] -to $data_ports \
    -path_delay $min_max -group_path_count 10000 -endpoint_path_count 1]
  if { [llength $path_ends] != [llength $data_ports] } {
    fail "[llength $path_ends] $min_max paths from OUT_CLK to [llength $data_ports] OUT_DATA pins"
  }
  foreach path_end $path_ends {
    set path [$path_end path]
    set start [$path start_path]
    if { ![regexp {^\d+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$start tag] -> source edge]
         || $source ne "OUT_CLK" || $edge ne "^" } {
      fail "path to [get_full_name [$path pin]] is not launched by the rising edge of OUT_CLK"
    }
    set register_clock [instance_pin [$start pin] CLK]
    set launch [arrival $register_clock rise $min_max OUT_CLK]
    set settled [expr {1e9 * [$path_end data_arrival_time]}]
    lappend group(register_to_pad,$min_max) \
      [list [expr {$settled - $launch}] [get_full_name [$path pin]]]
    lappend group(data_after_clock,$min_max) \
      [list [expr {$settled - $forward_edge}] [get_full_name [$path pin]]]
  }
}
foreach key {clock_forward register_to_pad data_after_clock} {
  print_range OUT.$key $group($key,max) $group($key,min)
}

puts "latency corner: $corner done"
