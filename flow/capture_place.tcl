# Capture registers beside the SRAMs

# Every register whose data pin an SRAM output drives is moved into the first
# rows outside that SRAM's halo, next to the output pin that it captures, so
# that the read path has no long wire. The lane SRAMs leave about 0.4 ns of
# the cycle after their access time once the margin is kept. Detailed
# placement then legalises them with the rest.

set capture_block [ord::get_db_block]
set capture_dbu [$capture_block getDbUnitsPerMicron]
set capture_depth 6

# Find the registers behind each data output, through buffers
proc capture_registers { macro } {
  set found {}
  foreach iterm [$macro getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set nets [list [$iterm getNet]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if { [$master isSequential] && [[$load getMTerm] getName] eq "D" } {
          lappend found [list $pin_x $inst]
        } elseif { [regexp {^sg13g2_buf_} [$master getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

# Pick the rows nearest the pin side
# The rows under each SRAM and its halo were cut at the floorplan, so the
# nearest rows lie beyond the halo.
proc capture_rows { block macro depth } {
  set box [$macro getBBox]
  set pins_up [expr { [$macro getOrient] eq "MX" }]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
      continue
    }
    if { $pins_up && [$row_box yMin] >= [$box yMax] } {
      lappend rows [list [$row_box yMin] $row]
    } elseif { !$pins_up && [$row_box yMax] <= [$box yMin] } {
      lappend rows [list [expr { -[$row_box yMin] }] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  return [lmap entry [lrange $rows 0 [expr { $depth - 1 }]] { lindex $entry 1 }]
}

set capture_moved 0
foreach macro [$capture_block getInsts] {
  if { ![[$macro getMaster] isBlock] || ![string match *u_sram.u_macro [$macro getName]] } {
    continue
  }
  set registers [capture_registers $macro]
  set rows [capture_rows $capture_block $macro $capture_depth]
  if { [llength $rows] < $capture_depth } {
    utl::error FLW 930 "Capture: only [llength $rows] rows beside [$macro getName]."
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set next_free {}
  foreach row $rows {
    lappend next_free [[$row getBBox] xMin]
  }

  # Fill the rows from the pin edge outwards, each register near its pin
  set farthest 0
  foreach entry $registers {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set best_cost -1
    for {set index 0} {$index < $capture_depth} {incr index} {
      set row [lindex $rows $index]
      set row_box [$row getBBox]
      set origin [$row_box xMin]
      set wanted [expr { $origin + (($pin_x - $width / 2 - $origin) / $site_width) * $site_width }]
      set x [expr { max($wanted, [lindex $next_free $index]) }]
      if { $x + $width > [$row_box xMax] } {
        continue
      }
      set cost [expr { abs($x + $width / 2 - $pin_x) + $index * $row_height }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best_cost $cost
        set best [list $index $x]
      }
    }
    if { $best_cost < 0 } {
      utl::error FLW 931 "Capture: no room beside [$macro getName] for [$inst getName]."
    }
    lassign $best index x
    set row [lindex $rows $index]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setPlacementStatus PLACED
    lset next_free $index [expr { $x + $width }]
    set farthest [expr { max($farthest, $best_cost) }]
    incr capture_moved
  }
  puts [format "capture: %3d registers beside %s, farthest %.1f um from its pin" \
    [llength $registers] [$macro getName] [expr { double($farthest) / $capture_dbu }]]
}
puts "capture: $capture_moved registers moved beside the SRAMs"
