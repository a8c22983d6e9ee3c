# Supply wires, vias and pins of VDD and VSS

set def_file $::env(GRID_DEF)
set out_file $::env(GRID_WIRES)
set nets [expr {[info exists ::env(GRID_NETS)] ? $::env(GRID_NETS) : "VDD VSS"}]

# read the layout
foreach lef [split [string trim $::env(GRID_LEFS)]] {
  if { $lef ne "" } {
    read_lef $lef
  }
}
read_def $def_file
set block [ord::get_db_block]
set out [open $out_file w]
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set wire_count 0
set via_count 0
set pin_count 0
foreach net_name $nets {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    puts "supply dump: FAIL no net $net_name in $def_file"
    exit 1
  }

  # write the special wires and via arrays
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set kind [$box getWireShapeType]
      if { ![$box isVia] } {
        puts $out "wire $net_name [[$box getTechLayer] getName] $kind\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr wire_count
        continue
      }
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] via_x via_y
      set cuts {}
      set metal {}
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set rect "[expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}]\
          [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]"
        if { [$layer getType] eq "CUT" } {
          set cut_layer [$layer getName]
          lappend cuts $rect
        } else {
          lappend metal "[$layer getName] $rect"
        }
      }
      puts $out "via $net_name [$via getName] $kind [[$via getBottomLayer] getName] $cut_layer\
        [[$via getTopLayer] getName] [llength $cuts] [join $cuts { }]"
      foreach rect $metal {
        puts $out "viametal $net_name $rect"
      }
      incr via_count
    }
  }

  # write the supply pins of the instances on the net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set mterm [$iterm getMTerm]
    set key "[$master getName]/[$mterm getName]"
    if { ![info exists masters($key)] } {
      set masters($key) 1
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if { [$shape getTechLayer] eq "NULL" } {
            continue
          }
          puts $out "master [$master getName] [$mterm getName] [$master getType]\
            [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    set transform [$inst getTransform]
    lassign [$transform getOffset] offset_x offset_y
    set bbox [$iterm getBBox]
    puts $out "pin $net_name [$inst getName] [$master getName] [$mterm getName]\
      [$transform getOrient] $offset_x $offset_y\
      [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
    incr pin_count
  }
}
close $out
puts "supply dump: $wire_count wires, $via_count vias, $pin_count pins of $nets to $out_file"
