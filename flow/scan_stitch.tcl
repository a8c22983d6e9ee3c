# Scan chain stitching by location

proc scan_core_net { block port_name } {
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 920 "Scan: no net on port $port_name."
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$inst isPad] } {
      continue
    }
    foreach pad_iterm [$inst getITerms] {
      if { $pad_iterm ne $iterm && [$pad_iterm getSigType] eq "SIGNAL"
           && [$pad_iterm getNet] ne "NULL" } {
        return [$pad_iterm getNet]
      }
    }
  }
  return $net
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc scan_net_point { net } {
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    return [scan_center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

proc scan_clock_edge { iterm } {
  set inverted 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if { ![regexp {^sg13g2_(inv|buf|dlygate\w*)_\d+$} $master_name -> kind] } {
      break
    }
    if { $kind eq "inv" } {
      set inverted [expr { !$inverted }]
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return [expr { $inverted ? "fall" : "rise" }]
}

proc scan_order_group { flops point } {
  set ordered {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance -1
    for { set index 0 } { $index < [llength $flops] } { incr index } {
      set distance [scan_distance $point [lindex $flops $index 1]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set point [lindex $flop 1]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

proc scan_tie_load { net depth } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return {}
  }
  set driver_inst [$driver getInst]
  set master_name [[$driver_inst getMaster] getName]
  if { [string match sg13g2_tielo* $master_name] } {
    return $net
  }
  if { $depth == 0 || ![$driver_inst isCore] || [regexp {^sg13g2_(s?df|dlh|dll)} $master_name] } {
    return {}
  }
  set found {}
  foreach iterm [$driver_inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
      lappend found {*}[scan_tie_load [$iterm getNet] [expr { $depth - 1 }]]
    }
  }
  return $found
}

set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 16

# Collect scan flops
set flops {}
set edge_count [dict create rise 0 fall 0]
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SCD] getNet] ne "NULL" } {
    utl::error FLW 921 "Scan: [$inst getName] is already stitched."
  }
  if { [[$inst findITerm SCE] getNet] eq "NULL" } {
    utl::error FLW 927 "Scan: [$inst getName] has no scan enable."
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 922 "Scan: [$inst getName] is not placed; stitch after global placement."
  }
  set edge [scan_clock_edge [$inst findITerm CLK]]
  dict incr edge_count $edge
  lappend flops [list $inst [scan_center $inst] $edge]
}
set flop_count [llength $flops]
if { $flop_count == 0 } {
  utl::error FLW 923 "Scan: no scan flops; run the swap after the floorplan."
}
set chain_count [expr { min($chain_limit, $flop_count) }]

# Sort into a serpentine of horizontal strips
set xs {}
set ys {}
foreach flop $flops {
  lappend xs [lindex $flop 1 0]
  lappend ys [lindex $flop 1 1]
}
set x_min [tcl::mathfunc::min {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - $x_min) }]
set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - $y_min) }]
set strip_pitch [expr { sqrt(3.0 * $width * $height / $flop_count) }]
set strip_count [expr { max(1, round($height / $strip_pitch)) }]
set keyed {}
foreach flop $flops {
  lassign [lindex $flop 1] x y
  set strip [expr { min($strip_count - 1, int(($y - $y_min) * $strip_count / $height)) }]
  set key [expr { $strip % 2 ? $x_min + $width - $x : $x - $x_min }]
  lappend keyed [list $strip $key $flop]
}
set serpentine {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lappend serpentine [lindex $item 2]
}

# Cut balanced segments, falling-edge flops last
set segments {}
set base [expr { $flop_count / $chain_count }]
set extra [expr { $flop_count % $chain_count }]
set start 0
for { set segment 0 } { $segment < $chain_count } { incr segment } {
  set size [expr { $base + ($segment < $extra ? 1 : 0) }]
  lappend segments [lrange $serpentine $start [expr { $start + $size - 1 }]]
  incr start $size
}

# Find each chain's scan input and output nets
set test_net [scan_core_net $block TEST_MODE]
set input_ports {}
set output_hooks {}
set input_points {}
set output_points {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [expr { $chain < 13 ? "A_DATA\[$chain\]" : "B_DATA\[[expr { $chain - 13 }]\]" }]
  set in_net [scan_core_net $block $port]
  lappend input_ports $port
  lappend input_points [scan_net_point $in_net]

  # take the test-mode arm of a kit mux, or else the one tie behind the pad
  set out_port "OUT_DATA\[$chain\]"
  set out_net [scan_core_net $block $out_port]
  set ties [lsort -unique [scan_tie_load $out_net 3]]
  set mux [$out_net getFirstOutput]
  if { [llength $ties] > 1 && $mux ne "NULL"
       && [string match sg13g2_mux2_* [[[$mux getInst] getMaster] getName]]
       && [[[$mux getInst] findITerm S] getNet] eq $test_net } {
    set ties [scan_tie_load [[[$mux getInst] findITerm A1] getNet] 0]
  }
  if { [llength $ties] > 1 } {
    utl::error FLW 924 "Scan: found [llength $ties] tied-low nets behind $out_port, expected one."
  }
  if { [llength $ties] == 0 } {
    utl::warn FLW 928 "Scan: no tied-low scan output behind $out_port; a test-mode mux is added\
      at its pad."
    lappend output_hooks [list mux $out_net]
    set driver [$out_net getFirstOutput]
    lappend output_points [expr { $driver eq "NULL" ? [scan_net_point $out_net] : [scan_center [$driver getInst]] }]
  } else {
    set tie_net [lindex $ties 0]
    set out_load ""
    foreach iterm [$tie_net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        set out_load [$iterm getInst]
      }
    }
    if { $out_load eq "" || [$tie_net getBTermCount] > 0 } {
      utl::error FLW 925 "Scan: the scan output behind $out_port must feed cells only."
    }
    lappend output_hooks [list tie $tie_net]
    lappend output_points [scan_center $out_load]
  }
  dict set in_nets $chain $in_net
}

# Order each segment both ways
set options {}
for { set segment 0 } { $segment < $chain_count } { incr segment } {
  set rising {}
  set falling {}
  foreach flop [lindex $segments $segment] {
    if { [lindex $flop 2] eq "fall" } {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  foreach direction {forward backward} {
    set order [expr { $direction eq "forward" ? $rising : [lreverse $rising] }]
    set point [expr { [llength $order] > 0 ? [lindex $order end 1] : [lindex $falling 0 1] }]
    lappend order {*}[scan_order_group $falling $point]
    dict set orders $segment $direction $order
    for { set chain 0 } { $chain < $chain_count } { incr chain } {
      set cost [expr { [scan_distance [lindex $input_points $chain] [lindex $order 0 1]]
                       + [scan_distance [lindex $order end 1] [lindex $output_points $chain]] }]
      lappend options [list $cost $segment $direction $chain]
    }
  }
}

# Give segments to chains, nearest pads first
set chains {}
set used_segments {}
set used_chains {}
foreach option [lsort -integer -index 0 $options] {
  lassign $option cost segment direction chain
  if { $segment in $used_segments || $chain in $used_chains } {
    continue
  }
  lappend used_segments $segment
  lappend used_chains $chain
  dict set chains $chain [dict get $orders $segment $direction]
}

# Stitch the chains
set net_index 0
set chain_data {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [dict get $chains $chain]
  set previous_net [dict get $in_nets $chain]
  set previous_point [lindex $input_points $chain]
  set wire 0
  set names {}
  set edges ""
  foreach flop $order {
    lassign $flop inst point edge
    [$inst findITerm SCD] connect $previous_net
    set wire [expr { $wire + [scan_distance $previous_point $point] }]
    set q_iterm [$inst findITerm Q]
    set previous_net [$q_iterm getNet]
    if { $previous_net eq "NULL" } {
      while { [$block findNet "scan_link_$net_index"] ne "NULL" } {
        incr net_index
      }
      set previous_net [odb::dbNet_create $block "scan_link_$net_index"]
      $q_iterm connect $previous_net
    }
    set previous_point $point
    lappend names [string map {\\ {}} [$inst getName]]
    append edges [expr { $edge eq "fall" ? "f" : "r" }]
  }

  # hand the tie's loads to the last flop, or mux it in at the pad
  lassign [lindex $output_hooks $chain] kind hook_net
  set loads {}
  foreach iterm [$hook_net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      lappend loads $iterm
    }
  }
  if { $kind eq "tie" } {
    set tie_inst [[$hook_net getFirstOutput] getInst]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous_net
    }
    odb::dbInst_destroy $tie_inst
    odb::dbNet_destroy $hook_net
  } else {
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "scan_out_mux_$chain"]
    set mux_net [odb::dbNet_create $block "scan_out_pad_$chain"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $mux_net
    }
    [$mux findITerm A0] connect $hook_net
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $test_net
    [$mux findITerm X] connect $mux_net
    $mux setLocation {*}[lindex $output_points $chain]
    $mux setPlacementStatus PLACED
  }
  set wire [expr { $wire + [scan_distance $previous_point [lindex $output_points $chain]] }]

  lappend chain_data [dict create index $chain length [llength $names] \
    scan_in [lindex $input_ports $chain] scan_out "OUT_DATA\[$chain\]" \
    falling [regexp -all f $edges] wire_um [expr { $wire / double([$block getDbUnitsPerMicron]) }] \
    edges $edges registers $names]
}

# join the added muxes to the supplies
global_connect

# Write the chain report and list
set lengths {}
foreach chain $chain_data {
  lappend lengths [dict get $chain length]
}
utl::info FLW 926 "Scan: $flop_count flops in $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  [dict get $edge_count fall] on the falling edge, $strip_count strips."

set report_dir [expr { [info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "." }]
set results_dir [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "." }]
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-5s %6s %7s %8s  %-12s %-12s %-40s %s" \
  chain length falling wire_um scan_in scan_out first last]
foreach chain $chain_data {
  puts $report [format "%-5d %6d %7d %8.0f  %-12s %-12s %-40s %s" \
    [dict get $chain index] [dict get $chain length] [dict get $chain falling] \
    [dict get $chain wire_um] [dict get $chain scan_in] [dict get $chain scan_out] \
    [lindex [dict get $chain registers] 0] [lindex [dict get $chain registers] end]]
}
close $report

proc scan_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set list_file [open $results_dir/scan_chains.json w]
puts $list_file "\{"
puts $list_file "  \"design\": [scan_json_string [$block getName]],"
puts $list_file "  \"scan_enable\": \"SCAN_EN\","
puts $list_file "  \"chains\": \["
set separator ""
foreach chain $chain_data {
  set names {}
  foreach name [dict get $chain registers] {
    lappend names [scan_json_string $name]
  }
  puts -nonewline $list_file $separator
  puts $list_file "    \{\"index\": [dict get $chain index], \"length\": [dict get $chain length],\
    \"scan_in\": [scan_json_string [dict get $chain scan_in]],\
    \"scan_out\": [scan_json_string [dict get $chain scan_out]],\
    \"first\": [scan_json_string [lindex [dict get $chain registers] 0]],\
    \"last\": [scan_json_string [lindex [dict get $chain registers] end]],\
    \"falling\": [dict get $chain falling], \"edges\": \"[dict get $chain edges]\","
  puts -nonewline $list_file "     \"registers\": \[[join $names {, }]\]\}"
  set separator ",\n"
}
puts $list_file "\n  \]"
puts $list_file "\}"
close $list_file
