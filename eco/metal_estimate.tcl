# Slack estimate of the metal-only edit before it is made
# Setup at the slow corner, or hold at the fast one (METAL_CHECK max or min).
set check $::env(METAL_CHECK)

foreach lib [split [string trim $::env(METAL_LIBS)]] {
  read_liberty $lib
}
read_db $::env(METAL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Join points, taps and the new register, as the plan lists them
set joins {}
set taps {}
proc joined { bit net cell } {
  lappend ::joins [list $bit $net $cell]
}
proc tapped { signal net } {
  lappend ::taps [list $signal $net]
}
proc register { name } {
  set ::flag $name
}
set scan_pins {}
proc scan_moved { name pin } {
  lappend ::scan_pins $name/$pin
}
source $::env(METAL_POINTS)

proc slack_of { pin_name } {
  set pin [get_pins $pin_name]
  if { $pin eq "" } {
    error "metal estimate: no pin $pin_name"
  }
  return [get_property $pin slack_$::check]
}

proc driver_pin { net_name } {
  set net [$::block findNet $net_name]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "metal estimate: $net_name has no driver"
}

# Points before the edit: each join net's driver, each tapped net's driver
set points {}
foreach item $joins {
  lassign $item bit net cell
  dict set points "join bit $bit" [driver_pin $net]
}
foreach item $taps {
  lassign $item signal net
  dict set points "tap $signal" [driver_pin $net]
}

# Slack on the extracted wires of release 1.2
read_spef $::env(METAL_SPEF)
set chip_worst [expr {1e9 * [sta::worst_slack_cmd $check]}]
set extracted [dict create]
dict for {label pin} $points {
  dict set extracted $label [slack_of $pin]
}

# The same points, and the new ones, on wires estimated from placement,
# before and after the edit in this session alone
estimate_parasitics -placement
set before [dict create]
dict for {label pin} $points {
  dict set before $label [slack_of $pin]
}

proc edit { inst_name pin net_name old_name } {
  set inst [$::block findInst $inst_name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    [$iterm getNet] setDoNotTouch 0
  }
  set net [$::block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
  }
  $net setDoNotTouch 0
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}
source $::env(METAL_EDITS)
estimate_parasitics -placement

set after [dict create]
foreach item $joins {
  lassign $item bit net cell
  set label "join bit $bit"
  if { $bit == 8 || $check eq "min" } {
    dict set after $label [slack_of [dict get $points $label]]
  } else {
    dict set after $label [slack_of $cell/X]
  }
}
dict for {label pin} $points {
  if { ![dict exists $after $label] } {
    dict set after $label [slack_of $pin]
  }
}

# Estimated slack: extracted before, less what the estimate loses
set out [open $::env(METAL_OUT) w]
puts $out [format "%-22s %-28s %10s %10s %10s %10s" point pin extracted estimate edited expected]
set worst 1e9
dict for {label pin} $points {
  set expected [expr {[dict get $extracted $label] + [dict get $after $label] - [dict get $before $label]}]
  set worst [expr {min($worst, $expected)}]
  puts $out [format "%-22s %-28s %10.3f %10.3f %10.3f %10.3f" $label $pin [dict get $extracted $label] \
    [dict get $before $label] [dict get $after $label] $expected]
}
foreach pin [list $flag/D $flag/SCD {*}$scan_pins] {
  puts $out [format "%-22s %-28s %10s %10s %10.3f %10s" "new register" $pin - - [slack_of $pin] -]
}
set kind [dict get {max setup min hold} $check]
puts $out [format "worst expected $kind slack %.3f ns; chip worst on extracted wires %.3f ns" $worst $chip_worst]
close $out
puts "metal estimate: worst expected $kind slack at a join or tap [format %.3f $worst] ns"
