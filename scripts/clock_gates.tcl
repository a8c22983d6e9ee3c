# Clock gates, their subtrees and the skew of CLK

# Read the layout and its timing views
foreach lef $::env(GATES_LEFS) {
  read_lef $lef
}
read_def $::env(GATES_DEF)
foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}
read_sdc $::env(GATES_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(GATES_SPEF)] && $::env(GATES_SPEF) ne "" } {
  read_spef $::env(GATES_SPEF)
  set parasitics "extracted [file tail $::env(GATES_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# Time the layout once, so that the arrivals below are read from a built graph
report_worst_slack -max -digits 3
set fanout_limit [expr { [info exists ::env(GATES_FANOUT_LIMIT)] ? $::env(GATES_FANOUT_LIMIT) : 8 }]
set name [expr { [info exists ::env(GATES_NAME)] ? $::env(GATES_NAME) : "clock gates" }]

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set failures {}

proc gate_fail { text } {
  global failures name
  lappend failures $text
  puts "$name: FAIL $text"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Arrival of the rising edge of CLK, which an inverted pin sees as a fall
proc edge_arrival { iterm inverted } {
  set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin [expr { $inverted ? "arrival_max_fall" : "arrival_max_rise" }]]
}

# Walk a clock net down to its registers
# Buffers and inverters of the tree are passed, a clock gate is passed from
# CLK to GCLK, and anything else (a clock mux, the divider) ends the walk.
proc walk_clock { net inverted } {
  global fanout_limit
  set sinks {}
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    incr loads
  }
  if { $loads > $fanout_limit } {
    gate_fail "net [$net getName] drives $loads clock loads, over $fanout_limit"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master -> kind] } {
      set next [[$inst getFirstOutput] getNet]
      if { $next ne "NULL" } {
        set sinks [concat $sinks [walk_clock $next [expr { $kind eq "inv" ? !$inverted : $inverted }]]]
      }
    } elseif { $master eq "sg13g2_slgcp_1" && $pin eq "CLK" } {
      lappend sinks [list gate $iterm $inverted]
    } elseif { [regexp {^sg13g2_s?df} $master] && $pin eq "CLK" } {
      lappend sinks [list register $iterm $inverted]
    } elseif { [string match "RM_IHPSG13_*" $master] } {
      lappend sinks [list memory $iterm $inverted]
    }
  }
  return $sinks
}

# Find the root of CLK behind its pad
set pad [$block findInst u_pad_clk]
if { $pad eq "NULL" } {
  gate_fail "no pad u_pad_clk"
  exit 1
}
set root [[$pad findITerm p2c] getNet]
puts "$name: [file tail $::env(GATES_DEF)], $parasitics, constraints [file tail $::env(GATES_SDC)], root [$root getName]"

# Sinks of the free-running tree, then of each gate
set free [walk_clock $root 0]
set gates {}
foreach sink $free {
  if { [lindex $sink 0] eq "gate" } {
    if { [lindex $sink 2] } {
      gate_fail "[[[lindex $sink 1] getInst] getName] sits on an inverted clock"
    }
    lappend gates [[lindex $sink 1] getInst]
  }
}
set all_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    incr all_gates
  }
}
if { $all_gates == 0 } {
  gate_fail "the layout has no clock gate"
}
if { [llength $gates] != $all_gates } {
  gate_fail "[llength $gates] of $all_gates clock gates hang on the CLK tree"
}

# Report each gate and its registers
puts [format "%-58s %6s %6s %8s %8s %8s %8s" gate flops spread_um gate_ns first_ns last_ns skew_ns]
set gated_arrivals {}
foreach gate $gates {
  set sinks [walk_clock [[$gate findITerm GCLK] getNet] 0]
  set registers {}
  foreach sink $sinks {
    if { [lindex $sink 0] eq "register" } {
      lappend registers [lrange $sink 1 2]
    } else {
      gate_fail "[$gate getName] clocks a [lindex $sink 0] at [[[lindex $sink 1] getInst] getName]"
    }
  }
  set gate_name [string map {\\ {}} [$gate getName]]
  if { [llength $registers] == 0 } {
    gate_fail "$gate_name clocks no register"
    continue
  }

  # distance from the gate to its farthest register
  lassign [center $gate] gate_x gate_y
  set spread 0
  set arrivals {}
  foreach register $registers {
    lassign $register iterm inverted
    lassign [center [$iterm getInst]] x y
    set spread [expr { max($spread, abs($x - $gate_x) + abs($y - $gate_y)) }]
    lappend arrivals [edge_arrival $iterm $inverted]
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set gated_arrivals [concat $gated_arrivals $arrivals]
  puts [format "%-58s %6d %6.0f %8.3f %8.3f %8.3f %8.3f" $gate_name [llength $registers] \
    [expr { $spread / $units }] [edge_arrival [$gate findITerm CLK] 0] $first $last [expr { $last - $first }]]
}

# Skew of every CLK register, gated or not
set free_arrivals {}
foreach sink $free {
  if { [lindex $sink 0] eq "register" } {
    lappend free_arrivals [edge_arrival {*}[lrange $sink 1 2]]
  }
}
foreach {label arrivals} [list "free-running" $free_arrivals "gated" $gated_arrivals \
                            "all" [concat $free_arrivals $gated_arrivals]] {
  if { [llength $arrivals] == 0 } {
    gate_fail "no $label register on CLK"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals] }]
  puts [format "%s: %-12s registers %5d, arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
    $name $label [llength $arrivals] $low $high $mean [expr { $high - $low }]]
}

if { [llength $failures] > 0 } {
  puts "$name: FAIL, [llength $failures] faults"
  exit 1
}
puts "$name: PASS [llength $gates] gates, every net below them at most $fanout_limit loads"
