# Core supply pad links

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# TopMetal2 lines over 5 um wide keep 5 um apart on runs over 50 um (TM2.bR)
set clearance [ord::microns_to_dbu 5]
set pad_margin [ord::microns_to_dbu 8]
set hop_gap [ord::microns_to_dbu 4]
set min_link [ord::microns_to_dbu 10]

# Metal over 30 um wide needs slits (Slt.c), so a wider link is drawn as
# parallel fingers with the TM2.bR clearance between them
set max_finger [ord::microns_to_dbu 28]

# Map depth from the die edge and position along the side to a die box
proc side_box { side d0 d1 t0 t1 } {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    W { return [list $d0 $t0 $d1 $t1] }
    E { return [list [expr {[$die xMax] - $d1}] $t0 [expr {[$die xMax] - $d0}] $t1] }
    S { return [list $t0 $d0 $t1 $d1] }
    N { return [list $t0 [expr {[$die yMax] - $d1}] $t1 [expr {[$die yMax] - $d0}]] }
  }
}

# Map a die box to depth and position along the side
proc box_side { side x0 y0 x1 y1 } {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    W { return [list $x0 $x1 $y0 $y1] }
    E { return [list [expr {[$die xMax] - $x1}] [expr {[$die xMax] - $x0}] $y0 $y1] }
    S { return [list $y0 $y1 $x0 $x1] }
    N { return [list [expr {[$die yMax] - $y1}] [expr {[$die yMax] - $y0}] $x0 $x1] }
  }
}

# Cut the blocked spans out of a list of free spans
proc cut_spans { spans lo hi } {
  set result {}
  foreach span $spans {
    lassign $span a b
    if { $hi <= $a || $lo >= $b } {
      lappend result $span
      continue
    }
    if { $lo > $a } {
      lappend result [list $a $lo]
    }
    if { $hi < $b } {
      lappend result [list $hi $b]
    }
  }
  return $result
}

# Put a TopVia2 array over a box
proc add_top_via { swire name x0 y0 x1 y1 } {
  set tech [[ord::get_db] getTech]
  set cut [ord::microns_to_dbu 0.9]
  set space [ord::microns_to_dbu 1.06]
  set enclosure [ord::microns_to_dbu 0.55]
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
  if { $rows < 1 || $columns < 1 } {
    error "pad links: $name has no room for a via"
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  return [expr {$rows * $columns}]
}

# Find each net's ring on each side
set rings {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getWireShapeType] ne "RING" } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if { $layer eq "TopMetal1" } {
        set side [expr {[$sbox xMax] <= [$core xMin] ? "W" : "E"}]
      } else {
        set side [expr {[$sbox yMax] <= [$core yMin] ? "S" : "N"}]
      }
      lassign [box_side $side [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] d0 d1 t0 t1
      dict set rings $net_name $side [list $layer $d0 $d1 $t0 $t1]
    }
  }
}

# Link every core supply pad
# The grid generator's own pad connection joins only the VDD pads on West and
# East, and every signal pad's supply pin as well, so the links are drawn
# here. A link runs straight from the pad's inner pin to the ring of its net,
# and hops to the other top layer where it would cross the other ring on its
# own layer.
set link_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "sg13g2_IOPadVdd" } {
    set net_name VDD
    set pin_layer TopMetal2
  } elseif { $master eq "sg13g2_IOPadVss" } {
    set net_name VSS
    set pin_layer TopMetal1
  } else {
    continue
  }
  set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set net [$block findNet $net_name]

  set pad [$inst getBBox]
  if { [$pad xMax] <= [$core xMin] } {
    set side W
  } elseif { [$pad xMin] >= [$core xMax] } {
    set side E
  } elseif { [$pad yMax] <= [$core yMin] } {
    set side S
  } else {
    set side N
  }
  lassign [box_side $side [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]] pad_d0 pad_d1 pad_t0 pad_t1

  # Take the pin shape nearest the core
  set pin_d0 -1
  set transform [$inst getTransform]
  foreach mpin [[[$inst findITerm [string tolower $net_name]] getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if { [[$geometry getTechLayer] getName] ne $pin_layer } {
        continue
      }
      set box [$geometry getBox]
      $transform apply $box
      lassign [box_side $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] d0 d1
      if { $d0 > $pin_d0 } {
        set pin_d0 $d0
        set pin_d1 $d1
      }
    }
  }

  lassign [dict get $rings $net_name $side] ring_layer ring_d0 ring_d1 ring_t0 ring_t1
  lassign [dict get $rings $other_name $side] - other_d0 other_d1

  # Plan the segments and vias in depth
  set hop_layer [expr {$pin_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  if { $ring_d1 < $other_d0 || $pin_layer ne $ring_layer } {
    set segments [list [list $pin_layer $pin_d0 $ring_d1]]
    set vias {}
    if { $pin_layer ne $ring_layer } {
      lappend vias [list $ring_d0 $ring_d1]
    }
  } else {
    set stub_d1 [expr {$other_d0 - $hop_gap}]
    set hop_d0 [expr {$pad_d1 + $hop_gap / 2}]
    set segments [list [list $pin_layer $pin_d0 $stub_d1] [list $hop_layer $hop_d0 $ring_d1]]
    set vias [list [list $hop_d0 $stub_d1] [list $ring_d0 $ring_d1]]
  }

  # Keep within the pad and alongside the ring, and clear of the straps on
  # each layer that the link uses
  # Straps of the link's own net are kept clear too, since their via arrays
  # would clash with the link's.
  set spans [list [list [expr {max($pad_t0 + $pad_margin, $ring_t0)}] \
    [expr {min($pad_t1 - $pad_margin, $ring_t1)}]]]
  foreach segment $segments {
    lassign $segment layer d0 d1
    foreach swire [concat [$net getSWires] [[$block findNet $other_name] getSWires]] {
      foreach sbox [$swire getWires] {
        if { [$sbox getWireShapeType] eq "RING" } {
          continue
        }
        if { ![$sbox isVia] && [[$sbox getTechLayer] getName] ne $layer } {
          continue
        }
        lassign [box_side $side [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] b_d0 b_d1 b_t0 b_t1
        if { $b_d1 <= $d0 || $b_d0 >= $d1 } {
          continue
        }
        set spans [cut_spans $spans [expr {$b_t0 - $clearance}] [expr {$b_t1 + $clearance}]]
      }
    }
  }
  set best {}
  foreach span $spans {
    if { $best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0] } {
      set best $span
    }
  }
  if { $best eq "" || [lindex $best 1] - [lindex $best 0] < $min_link } {
    error "pad links: no room to join [$inst getName] to its ring"
  }
  lassign $best t0 t1

  # Split the span into fingers
  set count [expr {int(ceil(double($t1 - $t0 + $clearance) / ($max_finger + $clearance)))}]
  set step [ord::microns_to_dbu 0.01]
  set finger [expr {(($t1 - $t0 - ($count - 1) * $clearance) / $count / $step) * $step}]
  set fingers {}
  for { set index 0 } { $index < $count } { incr index } {
    set f0 [expr {$t0 + $index * ($finger + $clearance)}]
    lappend fingers [list $f0 [expr {$f0 + $finger}]]
  }

  # Draw the link
  set swire [odb::dbSWire_create $net ROUTED]
  set cuts 0
  set index 0
  foreach span $fingers {
    lassign $span f0 f1
    foreach segment $segments {
      lassign $segment layer d0 d1
      lassign [side_box $side $d0 $d1 $f0 $f1] x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    }
    foreach via $vias {
      lassign $via d0 d1
      lassign [side_box $side $d0 $d1 $f0 $f1] x0 y0 x1 y1
      incr cuts [add_top_via $swire "pad_link_[$inst getName]_$index" $x0 $y0 $x1 $y1]
      incr index
    }
  }
  incr link_count

  # Report the feed point, the middle of the link where it meets the pin
  set layer [lindex $segments 0 0]
  lassign [side_box $side $pin_d0 $pin_d1 $t0 $t1] x0 y0 x1 y1
  puts [format "pad links: %-16s %s side %s, %.1f um wide in %d x %.2f um, %d segments, %d TopVia2 cuts, feed %s %.2f %.2f" \
    [$inst getName] $net_name $side [ord::dbu_to_microns [expr {$t1 - $t0}]] $count \
    [ord::dbu_to_microns $finger] [llength $segments] $cuts $layer \
    [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
}
puts "pad links: $link_count core supply pads joined"

# Check that rings, straps and pads now form one net each
foreach net_name {VDD VSS} {
  if { ![check_power_grid -net $net_name] } {
    error "pad links: $net_name is cut into parts"
  }
}
