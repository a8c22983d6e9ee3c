# Core floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Snap a coordinate down to the site or row grid of the core
proc snap { value origin step } {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

puts "floorplan: core ($core_x0 $core_y0) to ($core_x1 $core_y1)"

# Reserve the northeast corner
set keepout_fraction 0.6
set keepout_x0 [snap [expr {$core_x1 - $keepout_fraction * $core_width}] $core_x0 $site_width]
set keepout_y0 [snap [expr {$core_y1 - $keepout_fraction * $core_height}] $core_y0 $row_height]
set keepout [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]

create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  create_obstruction -region $keepout -layer $layer
}
puts "floorplan: keep-out ($keepout_x0 $keepout_y0) to ($core_x1 $core_y1), TopMetal2 only"

# Cut the rows out of a box, keeping the parts on either side
proc cut_rows_in_box { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set box_x0 [ord::microns_to_dbu $x0]
  set box_y0 [ord::microns_to_dbu $y0]
  set box_x1 [ord::microns_to_dbu $x1]
  set box_y1 [ord::microns_to_dbu $y1]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $box_y0 || [$box yMin] >= $box_y1
         || [$box xMax] <= $box_x0 || [$box xMin] >= $box_x1 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$site getWidth]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y0 [$box yMin]
    odb::dbRow_destroy $row
    set left [expr {($box_x0 - $row_x0) / $step}]
    if { $left > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y0 $orient HORIZONTAL $left $step
    }
    set east_x0 [expr {$row_x0 + (($box_x1 - $row_x0 + $step - 1) / $step) * $step}]
    set right [expr {($row_x1 - $east_x0) / $step}]
    if { $right > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x0 $row_y0 $orient HORIZONTAL $right $step
    }
    incr cut
  }
  return $cut
}

# Stop the rows one row and 4 um short of the keep-out
# A rail on its edge would get no via stack next to the blockage and
# would hang from the far end of its row.
set row_margin [expr {ceil(4.0 / $site_width) * $site_width}]
set row_keepout [list [expr {$keepout_x0 - $row_margin}] [expr {$keepout_y0 - $row_height}] \
  $core_x1 $core_y1]
puts "floorplan: [cut_rows_in_box {*}$row_keepout] rows cut at the keep-out"

# Find exactly one macro by master and instance name
proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "floorplan: expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set align_master RM_IHPSG13_1P_256x32_c2_bm_bist
set lane_master RM_IHPSG13_1P_512x32_c2_bm_bist
set db [ord::get_db]
set macro_width [ord::dbu_to_microns [[$db findMaster $lane_master] getWidth]]
set align_height [ord::dbu_to_microns [[$db findMaster $align_master] getHeight]]
set lane_height [ord::dbu_to_microns [[$db findMaster $lane_master] getHeight]]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set lane_channel 60

# Lay out the SRAMs
# Their pins are on the bottom edge, which R0 turns south and MX north. A
# quarter turn would put the Metal4 supply bars parallel to the Metal5 straps.
set top_y [snap [expr {$core_y1 - $align_height}] $core_y0 $row_height]
set lane_a_y [expr {$core_y0 + ceil(($keepout_y0 + $halo_y - $core_y0) / $row_height) * $row_height}]
set align_a_y [snap [expr {($lane_a_y + $lane_height + $top_y - $align_height) / 2.0}] \
  $core_y0 $row_height]
set lane_c_x [snap [expr {$core_x0 + $macro_width + $lane_channel}] $core_x0 $site_width]
set align_b_x [snap [expr {($lane_c_x + $core_x1) / 2.0}] $core_x0 $site_width]
if { $align_b_x - $lane_c_x - $macro_width < 2 * $halo_x
     || $core_x1 - $align_b_x - $macro_width < 2 * $halo_x } {
  error "floorplan: the core is too narrow for three SRAMs on its south edge"
}

set macro_plan [list \
  align_c $align_master *align_c* $core_x0 $top_y R0 \
  align_a $align_master *align_a* $core_x0 $align_a_y R0 \
  lane_a $lane_master *lane_a* $core_x0 $lane_a_y R0 \
  lane_b $lane_master *lane_b* $core_x0 $core_y0 MX \
  lane_c $lane_master *lane_c* $lane_c_x $core_y0 MX \
  align_b $align_master *align_b* $align_b_x $core_y0 MX]

foreach {role master pattern x y orient} $macro_plan {
  if { [lsearch -exact {R0 MX MY R180} $orient] < 0 } {
    error "floorplan: $role may not be turned to $orient"
  }
  set inst [find_macro $master $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # Keep cells out of the halo
  set box [$inst getBBox]
  set macro_x0 [ord::dbu_to_microns [$box xMin]]
  set macro_y0 [ord::dbu_to_microns [$box yMin]]
  set macro_x1 [ord::dbu_to_microns [$box xMax]]
  set macro_y1 [ord::dbu_to_microns [$box yMax]]
  create_blockage -region [list \
    [expr {max($core_x0, $macro_x0 - $halo_x)}] [expr {max($core_y0, $macro_y0 - $halo_y)}] \
    [expr {min($core_x1, $macro_x1 + $halo_x)}] [expr {min($core_y1, $macro_y1 + $halo_y)}]]
  puts [format "floorplan: %-7s %s at (%.2f %.2f) %s" $role [$inst getName] $macro_x0 $macro_y0 $orient]
}

# Leave the channel between lanes B and C to the crossbar wires
# Rows there would be too short for a grid strap, and their rails would float.
set channel [list [expr {$core_x0 + $macro_width}] $core_y0 $lane_c_x \
  [expr {$core_y0 + $lane_height + $halo_y}]]
create_blockage -region $channel
puts "floorplan: [cut_rows_in_box {*}$channel] rows cut in the lane channel"

# Remove the rows under the macros and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep the channel beside lane A for wires
# Lane A blocks Metal1 to Metal4 over most of the West strip's width, so
# every wire between the strip's north and the South strip runs through the
# channel between lane A and the keep-out, and turns round the keep-out's
# corner. With tree and crossbar logic placed there, the global route
# overflowed at the channel's foot, so the channel has no rows.
set lane_a_x1 [expr {$core_x0 + $macro_width + $halo_x}]
set lane_a_y1 [expr {$lane_a_y + $lane_height + $halo_y}]
set wire_channel [list $lane_a_x1 [expr {$keepout_y0 - 80}] $keepout_x0 $lane_a_y1]
create_blockage -region $wire_channel
puts "floorplan: [cut_rows_in_box {*}$wire_channel] rows cut in the channel beside lane A"

# Report the share of the free rows that the cells take
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] } {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "floorplan: cells %.0f um2 in %.0f um2 of rows, utilization %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
