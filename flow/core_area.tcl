# Core area

# Size the square core so that the standard cells of the netlist fill 46% of
# the L that the keep-out, the SRAMs and their halos leave. The die stays as
# the pad ring fixes it.
set utilization 0.46
set keepout_fraction 0.6

# SRAMs, halos, the lane channel, the channel beside lane A and the rows cut
# beside the keep-out, as the floorplan lays them out (um2)
set macro_area 548000

# Below 1,470 um the SRAMs on the south edge leave less than 40 um of rows
# between their halos, too little for the grid straps. Above 1,600 um the
# core comes within 25 um of the core ring.
set side_min 1470
set side_max 1600

# Count each flop at the size of the scan flop that replaces it
# The scan swap follows the floorplan and adds about 14 um2 a flop, which is
# 13% of the cell area with the 16-entry port FIFOs.
source [file join [file dirname [info script]] scan_twins.tcl]
set cell_area 0.0
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [dict exists $scan_twin [$master getName]] } {
    set inverted [$inst findITerm Q_N]
    set inverted_used [expr { $inverted ne "NULL" && [$inverted getNet] ne "NULL" }]
    set twin [[ord::get_db] findMaster [lindex [dict get $scan_twin [$master getName]] [expr { $inverted_used ? 0 : 1 }]]]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    set area $twin_area
  }
  set cell_area [expr {$cell_area + $area}]
}

set l_share [expr {1.0 - $keepout_fraction * $keepout_fraction}]
set side [expr {sqrt(($cell_area / $utilization + $macro_area) / $l_share)}]
set wanted $side
set side [expr {min(max($side, $side_min), $side_max)}]

# Centre the core on the site and row grid
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1

set sites [expr {int(ceil($side / $site_width))}]
set rows [expr {int(ceil($side / $row_height))}]
set core_x0 [expr {floor(($die_x1 - $sites * $site_width) / 2.0 / $site_width) * $site_width}]
set core_y0 [expr {floor(($die_y1 - $rows * $row_height) / 2.0 / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "core: %.0f um2 of cells with scan flops (%.0f um2 of them for scan) ask for a %.0f um core,\
  made %d sites by %d rows at (%.2f %.2f)" $cell_area $scan_growth $wanted $sites $rows $core_x0 $core_y0]
if { $wanted < $side_min || $wanted > $side_max } {
  puts [format "core: the side is held at %.0f um, so the planned utilization is not met" $side]
}
