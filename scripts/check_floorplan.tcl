# Floorplan and scan targets of a placed chip

package require json

set def_file $::env(CHECK_DEF)
set chain_file $::env(CHECK_CHAINS)
set config_file $::env(CHECK_CONFIG)
set util_min $::env(CHECK_UTIL_MIN)
set util_max $::env(CHECK_UTIL_MAX)

set failures 0

proc verdict { item ok text } {
  global failures
  if { $ok } {
    puts "floorplan check: PASS $item: $text"
  } else {
    puts "floorplan check: FAIL $item: $text"
    incr failures
  }
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um { box } {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# read the layout
foreach lef [split [string trim $::env(CHECK_LEFS)]] {
  if { $lef ne "" } {
    read_lef $lef
  }
}
read_def $def_file
set block [ord::get_db_block]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts "floorplan check: core ($core_x0 $core_y0) to ($core_x1 $core_y1)"

# the northeast 60% of the core
set keepout [list [expr {$core_x1 - 0.6 * $core_width}] [expr {$core_y1 - 0.6 * $core_height}] \
  $core_x1 $core_y1]
set site_slack 0.5
set keepout_inner [list [expr {[lindex $keepout 0] + $site_slack}] \
  [expr {[lindex $keepout 1] + $site_slack}] $core_x1 $core_y1]

# sort the instances
set cell_area 0.0
set flops {}
set sram_insts {}
set pad_insts {}
set in_keepout {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  set box [box_um [$inst getBBox]]
  if { [string match "RM_IHPSG13_*" $master_name] } {
    lappend sram_insts $inst
  } elseif { [string match "sg13g2_IOPad*" $master_name] } {
    lappend pad_insts $inst
  } elseif { [$master isCore] } {
    if { ![string match "sg13g2_fill*" $master_name] && ![string match "sg13g2_decap*" $master_name] } {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
        * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if { [string match "sg13g2_*df*" $master_name] } {
      lappend flops $name
    }
  }
  if { [$master isCore] || [$master isBlock] } {
    if { [overlaps $box $keepout_inner] } {
      lappend in_keepout $name
    }
  }
}

# utilization of the rows in the L
set row_area 0.0
set rows_in_keepout 0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  set row_area [expr {$row_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  if { [overlaps $box $keepout_inner] } {
    incr rows_in_keepout
  }
}
set utilization [expr {$cell_area / $row_area}]
verdict utilization [expr {$utilization >= $util_min && $utilization <= $util_max}] \
  [format "%.1f%% of %.0f um2 of rows (target %.0f%% to %.0f%%)" [expr {100 * $utilization}] \
  $row_area [expr {100 * $util_min}] [expr {100 * $util_max}]]

# nothing placed or rowed in the keep-out
verdict keepout_cells [expr {[llength $in_keepout] == 0}] \
  "[llength $in_keepout] instances in the keep-out [lrange $in_keepout 0 4]"
verdict keepout_rows [expr {$rows_in_keepout == 0}] "$rows_in_keepout rows in the keep-out"

# blockages on every layer below TopMetal2
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  set area [box_um $box]
  if { [lindex $area 0] <= [lindex $keepout_inner 0] && [lindex $area 1] <= [lindex $keepout_inner 1]
       && [lindex $area 2] >= $core_x1 && [lindex $area 3] >= $core_y1 } {
    lappend blocked_layers $layer
  }
}
set unblocked {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if { [lsearch -exact $blocked_layers $layer] < 0 } {
    lappend unblocked $layer
  }
}
verdict keepout_layers [expr {[llength $unblocked] == 0 && [lsearch -exact $blocked_layers TopMetal2] < 0}] \
  "layers left open below TopMetal2: [expr {[llength $unblocked] ? $unblocked : {none}}]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set area [box_um [$blockage getBBox]]
  if { [lindex $area 0] <= [lindex $keepout_inner 0] && [lindex $area 1] <= [lindex $keepout_inner 1]
       && [lindex $area 2] >= $core_x1 && [lindex $area 3] >= $core_y1 } {
    set placement_blocked 1
  }
}
verdict keepout_placement $placement_blocked "placement blockage over the keep-out"

# SRAMs inside the L, in the kit's orientation or a mirror image
set bad_macros {}
foreach inst $sram_insts {
  set orient [$inst getOrient]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  if { [lsearch -exact {R0 MX MY R180} $orient] < 0 || !$inside || [overlaps $box $keepout_inner] } {
    lappend bad_macros "[$inst getName] $orient"
  }
}
verdict macros [expr {[llength $sram_insts] == 6 && [llength $bad_macros] == 0}] \
  "[llength $sram_insts] SRAMs, misplaced or turned: [expr {[llength $bad_macros] ? $bad_macros : {none}}]"

# pads on the side that the pinout gives
proc pin_side { pin } {
  if { [regexp {^(a_|clk$|rst_n$|ring_rst_n$)} $pin] } { return W }
  if { [regexp {^(b_|test_mode$|scan_en$|bist_mode$)} $pin] } { return S }
  if { [regexp {^(c_|ring_clk$|ring_din$|ring_dout$)} $pin] } { return N }
  if { [regexp {^out_} $pin] } { return E }
  return ?
}

set die [box_um [$block getDieArea]]
set wrong_side {}
array set side_count {W 0 S 0 N 0 E 0}
array set supply_count {}
foreach inst $pad_insts {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set distances [list [list W [expr {$centre_x - $die_x0}]] [list E [expr {$die_x1 - $centre_x}]] \
    [list S [expr {$centre_y - $die_y0}]] [list N [expr {$die_y1 - $centre_y}]]]
  set side [lindex [lsort -real -index 1 $distances] 0 0]
  incr side_count($side)
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master_name -> kind] } {
    set key $side,$kind
    if { ![info exists supply_count($key)] } {
      set supply_count($key) 0
    }
    incr supply_count($key)
    continue
  }
  regsub {^u_pad_} $name {} pin
  regsub {_[0-9]+$} $pin {} pin
  if { [pin_side $pin] ne $side } {
    lappend wrong_side "$name on $side"
  }
}
verdict pad_sides [expr {[llength $wrong_side] == 0}] \
  "signal pads on the wrong side: [expr {[llength $wrong_side] ? $wrong_side : {none}}]"

set side_text {}
set sides_ok 1
foreach side {W S N E} {
  set vdd_expected [expr {$side in {W E} ? 2 : 1}]
  set vss_expected [expr {3 - $vdd_expected}]
  foreach {kind expected} [list Vdd $vdd_expected Vss $vss_expected IOVdd 1 IOVss 1] {
    set seen [expr {[info exists supply_count($side,$kind)] ? $supply_count($side,$kind) : 0}]
    if { $seen != $expected } {
      set sides_ok 0
      lappend side_text "$side $kind $seen of $expected"
    }
  }
  if { $side_count($side) != 22 } {
    set sides_ok 0
    lappend side_text "$side has $side_count($side) pads"
  }
}
verdict supply_pads $sides_ok "22 pads a side with 3 core supply pads and one of each I/O supply: \
[expr {[llength $side_text] ? $side_text : {as planned}}]"

# scan chains
set chains [dict get [json::json2dict [read [open $chain_file]]] chains]
set chain_problems {}
set scanned 0
set index 0
foreach chain $chains {
  set registers [dict get $chain registers]
  incr scanned [llength $registers]
  set scan_in [dict get $chain scan_in]
  set expected_in [expr {$index < 13 ? "A_DATA\[$index\]" : "B_DATA\[[expr {$index - 13}]\]"}]
  if { $scan_in ne $expected_in || [dict get $chain scan_out] ne "OUT_DATA\[$index\]" } {
    lappend chain_problems "chain $index runs from $scan_in to [dict get $chain scan_out]"
  }
  foreach register $registers {
    if { [string match "*stage1*" $register] } {
      lappend chain_problems "chain $index holds synchroniser first stage $register"
    }
  }
  # a falling-edge register behind a rising-edge one takes the same bit
  set link [string first rf [dict get $chain edges]]
  if { $link >= 0 } {
    lappend chain_problems "chain $index has a falling-edge register behind a rising-edge one at position [expr {$link + 1}]"
  }
  incr index
}
# spare flip-flops sit in reset on no chain
set first_stages 0
set spare_flops 0
foreach flop $flops {
  if { [string match "*stage1*" $flop] } {
    incr first_stages
  } elseif { [regexp {^spare_c[0-9]+_flop_[0-9]+$} $flop] } {
    incr spare_flops
  }
}
set expected_scanned [expr {[llength $flops] - $first_stages - $spare_flops}]
verdict chains [expr {[llength $chains] >= 1 && [llength $chains] <= 16 && [llength $chain_problems] == 0}] \
  "[llength $chains] chains: [expr {[llength $chain_problems] ? [lrange $chain_problems 0 4] : {scan pins, stages and clock edges as planned}}]"
verdict chain_cover [expr {$scanned == $expected_scanned}] \
  "$scanned registers on chains, of $expected_scanned that are neither synchroniser first stages nor\
  spare flops ($spare_flops)"

# signal layers of the flow
set config [read [open $config_file]]
set min_layer ?
set max_layer ?
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
verdict routing_layers [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5"}] \
  "signal routing from $min_layer to $max_layer (Metal1 to Metal5 allowed, Metal1 left to the cells)"

if { $failures } {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
