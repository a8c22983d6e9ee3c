# Parts of the worst paths under the margin

proc fail { message } {
  puts "margin paths: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {MARGIN_MODE MARGIN_CORNER MARGIN_DEF MARGIN_LEFS MARGIN_LIBS MARGIN_SPEF MARGIN_SDC MARGIN_PATHS} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
set libs [split [string trim $::env(MARGIN_LIBS)]]
set lefs [split [string trim $::env(MARGIN_LEFS)]]
foreach file [concat $libs $lefs [list $::env(MARGIN_DEF) $::env(MARGIN_SPEF) $::env(MARGIN_SDC) $::env(MARGIN_PATHS)]] {
  if { ![file readable $file] } {
    fail "missing file $file"
  }
}

# Take this session's paths from the table of worst paths
set paths {}
set table [open $::env(MARGIN_PATHS)]
gets $table
while { [gets $table line] >= 0 } {
  set fields [split $line "\t"]
  if { [llength $fields] != 6 } {
    fail "worst path line does not parse: $line"
  }
  if { [lindex $fields 0] eq $mode && [lindex $fields 1] eq $corner } {
    lappend paths [lrange $fields 2 end]
  }
}
close $table
if { [llength $paths] == 0 } {
  fail "no worst path of $mode $corner in $::env(MARGIN_PATHS)"
}
puts "margin paths: $mode $corner, [llength $paths] paths, [file tail $::env(MARGIN_DEF)],\
  [file tail $::env(MARGIN_SPEF)], [file tail $::env(MARGIN_SDC)]"

# Read the design, with propagated clocks and on-chip variation
if { [catch {
  foreach lib $libs {
    read_liberty $lib
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(MARGIN_DEF)
  read_sdc $::env(MARGIN_SDC)
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::env(MARGIN_SPEF)
} message] } {
  fail "reading the design: $message"
}

# Time the design once before asking for single paths
report_worst_slack -max -digits 4

# Look up a pin or port by its full name
proc find_object { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    fail "pin $name is not in the design"
  }
  return $pin
}

# Split a report line into its delay, time and description
proc report_line { line } {
  if { [regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$} $line -> delay time text] } {
    return [list $delay $time [string trim $text]]
  }
  return {}
}

# Take the pin from a pin line, as in "^ u_core.x/Q (sg13g2_dfrbpq_1)" or "^ CLK (in)",
# and not from a note with an edge, as in "v input external delay"
proc line_pin { text } {
  if { [regexp {^[\^v] (\S+) \(} $text -> pin] } {
    return $pin
  }
  return ""
}

# Split one path's expanded report into its parts. A bounded path without
# clock latency has no clock edge, and its bound stands in for the capture edge.
proc path_parts { report start } {
  set section arrival
  set launch_edge 0.0
  set capture_edge ""
  set in_data 0
  set launch_latency 0.0
  set capture_latency 0.0
  set clock_time 0.0
  set cell 0.0
  set wire 0.0
  set crpr 0.0
  set uncertainty 0.0
  set check 0.0
  set external 0.0
  set slack ""
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(-?\d+\.\d+)\s+slack} $line -> value] } {
      set slack $value
      continue
    }
    if { [regexp {data arrival time} $line] } {
      set section required
      continue
    }
    if { [regexp {data required time} $line] } {
      set section done
      continue
    }
    set fields [report_line $line]
    if { $fields eq "" || $section eq "done" } {
      continue
    }
    lassign $fields delay time text
    set pin [line_pin $text]
    regsub {^[\^v] } $text "" text

    # Launch clock up to the startpoint, then the data path
    if { $section eq "arrival" } {
      if { [regexp {^clock \S+ \((rise|fall) edge\)$} $text] } {
        set launch_edge $time
      }
      if { $pin eq $start } {
        set in_data 1
        set launch_latency [expr {$clock_time - $launch_edge}]
      }
      if { !$in_data && $text eq "input external delay" } {
        set external [expr {$external + $delay}]
      } elseif { !$in_data } {
        set clock_time $time
      } elseif { $pin ne "" && [[find_object $pin] is_driver] } {
        set cell [expr {$cell + $delay}]
      } else {
        set wire [expr {$wire + $delay}]
      }
      continue
    }

    # Capture clock up to the endpoint's clock pin, then the check
    if { $capture_edge eq "" } {
      set capture_edge $time
      set clock_time $time
    } elseif { $text eq "clock uncertainty" } {
      set uncertainty [expr {-$delay}]
    } elseif { $text eq "clock reconvergence pessimism" } {
      set crpr $delay
    } elseif { $text eq "output external delay" } {
      set external [expr {$external - $delay}]
    } elseif { $pin ne "" || ([string match "clock *" $text] && ![string match "clock gating *" $text]) } {
      set clock_time $time
    } else {
      set check [expr {$check - $delay}]
    }
    set capture_latency [expr {$clock_time - $capture_edge}]
  }
  if { !$in_data || $capture_edge eq "" || $slack eq "" } {
    return {}
  }
  return [list [expr {$capture_edge - $launch_edge}] $launch_latency $capture_latency $crpr $external $cell $wire \
    $check $uncertainty $slack]
}

# Pad one row of the table
proc table_line { widths values } {
  return [string trimright [join [lmap width $widths value $values { format "%-${width}s" $value }] "  "]]
}

# Time each path and print its parts
set failed 0
set widths {7 15 29 7 7 7 7 7 8 7 7 7 11 7 7}
set header {Mode Corner Group Budget Launch Capture CRPR Skew External Cell Wire Setup Uncertainty Slack TSV}
set rule [join [lmap width $widths { string repeat "=" $width }] "  "]
set rows {}
foreach path $paths {
  lassign $path group tsv_slack start end
  set from [find_object $start]
  set to [find_object $end]
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if { [llength $ends] == 0 } {
    puts "margin paths: FAIL $group: no path from $start to $end"
    set failed 1
    continue
  }
  set path_slack [get_property [lindex $ends 0] slack]
  sta::redirect_string_begin
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {input_pin} -digits 4
  set report [sta::redirect_string_end]
  set parts [path_parts $report $start]
  if { $parts eq "" } {
    puts "margin paths: FAIL $group: the report of $start to $end does not parse"
    puts $report
    set failed 1
    continue
  }
  lassign $parts budget launch capture crpr external cell wire check uncertainty slack
  set skew [expr {$capture - $launch + $crpr}]

  # Hold the parts to the report's slack and the slack to the sign-off's
  set sum [expr {$budget + $skew - $external - $cell - $wire - $check - $uncertainty}]
  if { abs($sum - $slack) > 0.001 } {
    puts [format "margin paths: FAIL %s: the parts add to %.4f ns, the report's slack is %.4f ns" $group $sum $slack]
    set failed 1
  }
  if { abs($path_slack - $tsv_slack) > 0.005 } {
    puts [format "margin paths: FAIL %s: slack %.4f ns here, %.4f ns in the sign-off run" $group $path_slack $tsv_slack]
    set failed 1
  }
  puts "margin paths: $group from $start to $end"
  set values [list $mode $corner $group]
  foreach value [list $budget $launch $capture $crpr $skew $external $cell $wire $check $uncertainty $path_slack \
    $tsv_slack] {
    lappend values [format %.3f $value]
  }
  lappend rows $values
}

# Print the table
puts ""
puts $rule
puts [table_line $widths $header]
puts $rule
foreach row $rows {
  puts [table_line $widths $row]
}
puts $rule
puts ""
if { $failed } {
  puts "margin paths: FAIL $mode $corner"
  exit 1
}
puts "margin paths: PASS $mode $corner, [llength $rows] paths agree with the sign-off run within 5 ps"
