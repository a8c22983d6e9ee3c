# SRAM clock pins and capture registers

set name "sram skew"
set corner [expr { [info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : [file rootname [file tail $::env(SKEW_SPEF)]] }]
set mode [file rootname [file tail $::env(SKEW_SDC)]]

# Read the layout and the corner's views
foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
read_def $::env(SKEW_DEF)
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

# Time the layout before reading any arrival
# An arrival read from a graph that was never timed can crash the tool.
report_worst_slack -max -digits 3

puts "$name: [file tail $::env(SKEW_DEF)], corner $corner, extracted [file tail $::env(SKEW_SPEF)], constraints $mode"
set block [ord::get_db_block]
set limit_ps 1.0
set failures 0

# Rising clock arrival at an odb pin, late, in ns
proc clock_arrival { iterm } {
  set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
  set pin [get_pins -quiet $inst_name/[[$iterm getMTerm] getName]]
  if { [llength $pin] != 1 } {
    return ""
  }
  # an unclocked pin reads as infinite
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    return ""
  }
  return $arrival
}

# Follow a read data bit through buffers to register D pins
# The repair inserts inverter pairs as buffers, so inverters are passed and
# a register is taken only where the bit arrives true.
proc capture_clocks { net inverted } {
  set clocks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master -> kind] } {
      set next [[$inst getFirstOutput] getNet]
      if { $next ne "NULL" } {
        set clocks [concat $clocks [capture_clocks $next [expr { $kind eq "inv" ? !$inverted : $inverted }]]]
      }
    } elseif { !$inverted && [regexp {^sg13g2_s?df\w*$} $master] && [[$iterm getMTerm] getName] eq "D" } {
      lappend clocks [$inst findITerm CLK]
    }
  }
  return $clocks
}

# Name the net on a pin
proc net_name { iterm } {
  set net [$iterm getNet]
  return [expr { $net eq "NULL" ? "none" : [$net getName] }]
}

# Find the macros by master
set macros {}
foreach inst [$block getInsts] {
  if { [string match "RM_IHPSG13_*" [[$inst getMaster] getName]] } {
    lappend macros $inst
  }
}
set macros [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $macros]
if { [info exists ::env(SKEW_MACROS)] && [llength $macros] != $::env(SKEW_MACROS) } {
  puts "$name: FAIL the layout has [llength $macros] SRAM macros, expected $::env(SKEW_MACROS)"
  incr failures
}
if { [llength $macros] == 0 } {
  puts "$name: FAIL the layout has no SRAM macro"
  exit 1
}

# Measure each macro against its capture registers
set columns "%-44s %-24s %-24s %8s %11s %7s %5s %5s %11s %11s %11s %11s  %s"
puts [format $columns sram A_CLK_net A_BIST_CLK_net A_CLK_ns BIST_CLK_ns diff_ps bits regs \
  capture_min capture_max advance_min advance_max result]
foreach inst $macros {
  set inst_name [string map {\\ {}} [$inst getName]]
  set clock_pin [$inst findITerm A_CLK]
  set bist_pin [$inst findITerm A_BIST_CLK]
  set clock_net [net_name $clock_pin]
  set bist_net [net_name $bist_pin]
  set clock_arrival [clock_arrival $clock_pin]
  set bist_arrival [clock_arrival $bist_pin]
  set faults {}

  if { $clock_net eq "none" || $bist_net eq "none" } {
    lappend faults "a clock pin is unconnected"
  } elseif { $clock_net ne $bist_net } {
    lappend faults "A_BIST_CLK is on $bist_net, not on A_CLK's net $clock_net"
  }
  if { $clock_arrival eq "" || $bist_arrival eq "" } {
    lappend faults "no clock arrival at A_CLK or A_BIST_CLK"
    set difference ""
  } else {
    set difference [expr { ($bist_arrival - $clock_arrival) * 1000.0 }]
    if { abs($difference) > $limit_ps } {
      lappend faults [format "A_BIST_CLK arrives %+.2f ps from A_CLK, over %.1f ps" $difference $limit_ps]
    }
  }

  # capture registers of every read data bit
  set registers {}
  set bits 0
  set captured 0
  foreach iterm [$inst getITerms] {
    if { ![string match {A_DOUT\[*\]} [[$iterm getMTerm] getName]] } {
      continue
    }
    incr bits
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set clocks [capture_clocks $net 0]
    if { [llength $clocks] > 0 } {
      incr captured
    }
    set registers [concat $registers $clocks]
  }
  set registers [lsort -unique $registers]
  set arrivals {}
  set unclocked {}
  foreach register $registers {
    set arrival [clock_arrival $register]
    if { $arrival eq "" } {
      lappend unclocked [string map {\\ {}} [[$register getInst] getName]]
    } else {
      lappend arrivals $arrival
    }
  }
  if { [llength $registers] == 0 } {
    lappend faults "no capture register behind A_DOUT"
  } elseif { [llength $unclocked] > 0 } {
    lappend faults "no clock arrival at [llength $unclocked] of [llength $registers] capture registers, [lindex $unclocked 0] first"
  }
  if { [llength $arrivals] == 0 } {
    set capture [list "" "" "" ""]
  } elseif { $clock_arrival eq "" } {
    set capture [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] "" ""]
  } else {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set capture [list $low $high [expr { $low - $clock_arrival }] [expr { $high - $clock_arrival }]]
  }

  set result [expr { [llength $faults] == 0 ? "PASS" : "FAIL" }]
  set row [list $inst_name $clock_net $bist_net]
  foreach value [list $clock_arrival $bist_arrival $difference "$captured/$bits" [llength $registers] {*}$capture] \
          format {%.3f %.3f %.2f %s %d %.3f %.3f %.3f %.3f} {
    if { $value eq "" } {
      lappend row "-"
    } else {
      lappend row [format $format $value]
    }
  }
  puts [format $columns {*}$row $result]
  foreach fault $faults {
    puts "$name: FAIL $inst_name $fault"
    incr failures
  }
}

if { $failures > 0 } {
  puts "$name: FAIL $corner $mode, $failures faults"
  exit 1
}
puts "$name: PASS $corner $mode, [llength $macros] SRAMs with A_CLK and A_BIST_CLK on one net within $limit_ps ps"
