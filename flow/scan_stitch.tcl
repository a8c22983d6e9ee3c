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

proc scan_clock_sources { iterm } {
  set sources {}
  set seen [dict create]
  set nets [list [$iterm getNet]]
  for { set depth 0 } { $depth < 16 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![[$driver getInst] isCore] } {
        continue
      }
      set inst [$driver getInst]
      if { [regexp {^sg13g2_(s?df|dlh|dll)} [[$inst getMaster] getName]] } {
        lappend sources $inst
        continue
      }
      # follow a clock gate's clock alone, since its enable is data
      if { [$inst findITerm GCLK] ne "NULL" } {
        lappend next [[$inst findITerm CLK] getNet]
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" } {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return $sources
}

proc scan_clock_races { order } {
  for { set index 0 } { $index < [llength $order] - 1 } { incr index } {
    set flop [lindex $order $index]
    set next [lindex $order [expr { $index + 1 }]]
    if { [lindex $flop 2] eq [lindex $next 2] && [lindex $flop 0] in [lindex $next 3] } {
      lset order $index $next
      lset order [expr { $index + 1 }] $flop
    }
  }
  return $order
}

proc scan_nearest_order { flops point } {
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

proc scan_pieces { serpentine order counts } {
  set pieces [dict create]
  set start 0
  foreach chain $order {
    set size [dict get $counts $chain]
    dict set pieces $chain [lrange $serpentine $start [expr { $start + $size - 1 }]]
    incr start $size
  }
  return $pieces
}

proc scan_hop { start finish piece } {
  if { [llength $piece] == 0 } {
    return [list [scan_distance $start $finish] 0]
  }
  set first [lindex $piece 0 1]
  set last [lindex $piece end 1]
  set forward [expr { [scan_distance $start $first] + [scan_distance $last $finish] }]
  set backward [expr { [scan_distance $start $last] + [scan_distance $first $finish] }]
  if { $backward < $forward } {
    return [list $backward 1]
  }
  return [list $forward 0]
}

proc scan_hop_total { serpentine order counts starts finishes } {
  set total 0
  dict for {chain piece} [scan_pieces $serpentine $order $counts] {
    incr total [lindex [scan_hop [lindex $starts $chain] [lindex $finishes $chain] $piece] 0]
  }
  return $total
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
set rising {}
set falling {}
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
  set flop [list $inst [scan_center $inst] $edge [scan_clock_sources [$inst findITerm CLK]]]
  if { $edge eq "fall" } {
    lappend falling $flop
  } else {
    lappend rising $flop
  }
}
set flop_count [expr { [llength $rising] + [llength $falling] }]
if { $flop_count == 0 } {
  utl::error FLW 923 "Scan: no scan flops; run the swap after the floorplan."
}
set chain_count [expr { min($chain_limit, $flop_count) }]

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

# Set the chain lengths, which differ by one at most
set base [expr { $flop_count / $chain_count }]
set extra [expr { $flop_count % $chain_count }]
set chain_lengths [dict create]
set falling_orders [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  dict set chain_lengths $chain [expr { $base + ($chain < $extra ? 1 : 0) }]
  dict set falling_orders $chain {}
}

# Put the falling-edge flops at the head of the chains
# A falling-edge flop behind a rising-edge one takes the bit that its
# neighbour captured half a cycle before, so the pair holds one bit and the
# chain loses a register. Each falling-edge flop therefore goes to the chain
# whose scan input or last falling-edge flop lies nearest, before any
# rising-edge flop. A flop never follows the divider flop that makes its
# clock edge, as explained below.
set tails $input_points
set left $falling
while { [llength $left] > 0 } {
  set best_distance -1
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set head [dict get $falling_orders $chain]
    if { [llength $head] >= [dict get $chain_lengths $chain] } {
      continue
    }
    set tail [lindex $tails $chain]
    for { set index 0 } { $index < [llength $left] } { incr index } {
      if { [llength $head] > 0 && [lindex $head end 0] in [lindex $left $index 3] } {
        continue
      }
      set distance [scan_distance $tail [lindex $left $index 1]]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best_distance $distance
        set best_chain $chain
        set best_index $index
      }
    }
  }
  set flop [lindex $left $best_index]
  dict lappend falling_orders $best_chain $flop
  lset tails $best_chain [lindex $flop 1]
  set left [lreplace $left $best_index $best_index]
}

# Lead each head with the flops on a divided clock
# The last falling-edge flop launches into the first rising-edge one half a
# cycle of CLK later, in the functional mode too, since the kit's scan flops
# check their scan input in every mode. A divided clock such as OUT_CLK
# arrives over 3 ns after CLK at the slow corner and takes most of that half
# cycle, so a flop whose clock comes from other flops never ends a head that
# has any other falling-edge flop.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set divided {}
  set plain {}
  foreach flop [dict get $falling_orders $chain] {
    if { [llength [lindex $flop 3]] > 0 } {
      lappend divided $flop
    } else {
      lappend plain $flop
    }
  }
  set head [scan_nearest_order $divided [lindex $input_points $chain]]
  set point [expr { [llength $head] > 0 ? [lindex $head end 1] : [lindex $input_points $chain] }]
  dict set falling_orders $chain [concat $head [scan_nearest_order $plain $point]]
}

# Sort the rising-edge flops into a serpentine of horizontal strips
set serpentine {}
set strip_count 0
if { [llength $rising] > 0 } {
  set xs {}
  set ys {}
  foreach flop $rising {
    lappend xs [lindex $flop 1 0]
    lappend ys [lindex $flop 1 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - $x_min) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - $y_min) }]
  set strip_pitch [expr { sqrt(3.0 * $width * $height / [llength $rising]) }]
  set strip_count [expr { max(1, round($height / $strip_pitch)) }]
  set keyed {}
  foreach flop $rising {
    lassign [lindex $flop 1] x y
    set strip [expr { min($strip_count - 1, int(($y - $y_min) * $strip_count / $height)) }]
    set key [expr { $strip % 2 ? $x_min + $width - $x : $x - $x_min }]
    lappend keyed [list $strip $key $flop]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend serpentine [lindex $item 2]
  }
}

# Give each chain a piece of an even cut, nearest pieces first
# A piece runs from the chain's last falling-edge flop, or its scan input,
# to its scan output.
set starts {}
set rising_counts [dict create]
set even_counts [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set head [dict get $falling_orders $chain]
  lappend starts [expr { [llength $head] > 0 ? [lindex $head end 1] : [lindex $input_points $chain] }]
  dict set rising_counts $chain [expr { [dict get $chain_lengths $chain] - [llength $head] }]
}
for { set piece 0 } { $piece < $chain_count } { incr piece } {
  dict set even_counts $piece [expr { [llength $rising] / $chain_count + ($piece < [llength $rising] % $chain_count ? 1 : 0) }]
}
set even_pieces [scan_pieces $serpentine [dict keys $even_counts] $even_counts]
set options {}
for { set piece 0 } { $piece < $chain_count } { incr piece } {
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set cost [lindex [scan_hop [lindex $starts $chain] [lindex $output_points $chain] [dict get $even_pieces $piece]] 0]
    lappend options [list $cost $piece $chain]
  }
}
set piece_chain [dict create]
set used_chains {}
foreach option [lsort -integer -index 0 $options] {
  lassign $option cost piece chain
  if { [dict exists $piece_chain $piece] || $chain in $used_chains } {
    continue
  }
  dict set piece_chain $piece $chain
  lappend used_chains $chain
}
set piece_order {}
for { set piece 0 } { $piece < $chain_count } { incr piece } {
  lappend piece_order [dict get $piece_chain $piece]
}

# Cut again to each chain's rising count, and swap chains while the hops get shorter
set best_total [scan_hop_total $serpentine $piece_order $rising_counts $starts $output_points]
set improved 1
while { $improved } {
  set improved 0
  for { set first 0 } { $first < $chain_count } { incr first } {
    for { set second [expr { $first + 1 }] } { $second < $chain_count } { incr second } {
      set trial [lreplace $piece_order $first $first [lindex $piece_order $second]]
      set trial [lreplace $trial $second $second [lindex $piece_order $first]]
      set total [scan_hop_total $serpentine $trial $rising_counts $starts $output_points]
      if { $total < $best_total } {
        set piece_order $trial
        set best_total $total
        set improved 1
      }
    }
  }
}

# Join each chain's falling-edge head to its piece, turned to run to the scan output
set chains [dict create]
dict for {chain piece} [scan_pieces $serpentine $piece_order $rising_counts] {
  lassign [scan_hop [lindex $starts $chain] [lindex $output_points $chain] $piece] cost reversed
  if { $reversed } {
    set piece [lreverse $piece]
  }
  dict set chains $chain [concat [dict get $falling_orders $chain] $piece]
}

# Move each clock divider flop past the flops on the clock that it makes
# The divider flop changes that clock on the edge on which it launches, so
# a flop on that clock behind it races its own clock edge. The kit's scan
# flops check their scan input in every mode, so this fails hold in the
# functional mode too. The falling-edge heads already keep clear of it.
dict for {chain order} $chains {
  dict set chains $chain [scan_clock_races $order]
}

# Stitch the chains
set net_index 0
set chain_data {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [dict get $chains $chain]
  set previous_net [dict get $in_nets $chain]
  set previous_point [lindex $input_points $chain]
  set wire 0
  set longest 0
  set names {}
  set edges ""
  foreach flop $order {
    lassign $flop inst point edge
    [$inst findITerm SCD] connect $previous_net
    set link [scan_distance $previous_point $point]
    set wire [expr { $wire + $link }]
    set longest [expr { max($longest, $link) }]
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
  set link [scan_distance $previous_point [lindex $output_points $chain]]
  set wire [expr { $wire + $link }]
  set longest [expr { max($longest, $link) }]
  if { [string first rf $edges] >= 0 } {
    utl::error FLW 929 "Scan: chain $chain has a falling-edge flop behind a rising-edge one."
  }
  for { set index 1 } { $index < [llength $order] } { incr index } {
    set flop [lindex $order [expr { $index - 1 }]]
    if { [lindex $flop 0] in [lindex $order $index 3] && [lindex $flop 2] eq [lindex $order $index 2] } {
      utl::error FLW 930 "Scan: chain $chain feeds [lindex $names $index] from the flop that makes its clock."
    }
  }

  lappend chain_data [dict create index $chain length [llength $names] \
    scan_in [lindex $input_ports $chain] scan_out "OUT_DATA\[$chain\]" \
    falling [regexp -all f $edges] rising [regexp -all r $edges] \
    wire_um [expr { $wire / double([$block getDbUnitsPerMicron]) }] \
    longest_um [expr { $longest / double([$block getDbUnitsPerMicron]) }] \
    edges $edges registers $names]
}

# join the added muxes to the supplies
global_connect

# Write the chain report and list
set longest_links {}
foreach chain $chain_data {
  lappend longest_links [dict get $chain longest_um]
}
utl::info FLW 926 "Scan: $flop_count flops in $chain_count chains of\
  [tcl::mathfunc::min {*}[dict values $chain_lengths]] to [tcl::mathfunc::max {*}[dict values $chain_lengths]],\
  [llength $falling] on the falling edge at the chain heads, $strip_count strips,\
  longest link [format %.0f [tcl::mathfunc::max {*}$longest_links]] um."

set report_dir [expr { [info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "." }]
set results_dir [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "." }]
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-5s %6s %7s %6s %6s %8s %10s  %-12s %-12s %-40s %s" \
  chain length falling rising cycles wire_um longest_um scan_in scan_out first last]
foreach chain $chain_data {
  set edges [dict get $chain edges]
  puts $report [format "%-5d %6d %7d %6d %6d %8.0f %10.0f  %-12s %-12s %-40s %s" \
    [dict get $chain index] [dict get $chain length] [dict get $chain falling] [dict get $chain rising] \
    [expr { [string length $edges] - [regexp -all rf $edges] }] \
    [dict get $chain wire_um] [dict get $chain longest_um] [dict get $chain scan_in] [dict get $chain scan_out] \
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
