# Hand-off LEF and netlist read back

set dir $::env(HANDOFF_DIR)
set pad_count $::env(HANDOFF_PADS)
set supplies {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND}
set failures 0

proc verdict { item ok text } {
  global failures
  if { $ok } {
    puts "handoff check: PASS $item: $text"
  } else {
    puts "handoff check: FAIL $item: $text"
    incr failures
  }
}

proc missing_from { names others } {
  set missing {}
  foreach name $names {
    if { $name ni $others } {
      lappend missing $name
    }
  }
  return $missing
}

# Link the netlist on the kit's views
foreach lef [split [string trim $::env(HANDOFF_LEFS)]] {
  read_lef $lef
}
puts "handoff check: reading $dir/tcc_chip.v"
read_verilog $dir/tcc_chip.v
link_design tcc_chip
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the abstract after linking, so that its macro cannot stand in for the top module
puts "handoff check: reading $dir/tcc_chip.lef"
read_lef $dir/tcc_chip.lef
set master [$db findMaster tcc_chip]
if { $master eq "NULL" } {
  verdict "lef macro" 0 "tcc_chip.lef has no macro tcc_chip"
  exit 1
}

# Count the netlist's ports and bond pads
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set pads [dict create]
set pad_total 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "bondpad_70x70" } {
    continue
  }
  incr pad_total
  set net [[$inst findITerm pad] getNet]
  set net_name [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
  dict incr pads $net_name
}
set inputs [llength [lsearch -all [dict values $ports] INPUT]]
set outputs [llength [lsearch -all [dict values $ports] OUTPUT]]
puts "handoff check: netlist has [dict size $ports] ports ($inputs in, $outputs out)\
  and $pad_total bond pads on [dict size $pads] nets"
verdict "netlist pads" [expr {$pad_total == $pad_count}] "$pad_total bond pads, $pad_count expected"

# Every port sits on exactly one bond pad, every supply on its pads
set lonely {}
dict for {name direction} $ports {
  if { ![dict exists $pads $name] || [dict get $pads $name] != 1 } {
    lappend lonely $name
  }
}
verdict "netlist ports" [expr {[llength $lonely] == 0}] \
  "[expr {[dict size $ports] - [llength $lonely]}] of [dict size $ports] ports on one bond pad each, not {$lonely}"
set stray [missing_from [dict keys $pads] [concat [dict keys $ports] [dict keys $supplies]]]
verdict "netlist supply pads" [expr {[llength $stray] == 0}] \
  "[join [lmap {name use} $supplies { expr {[dict exists $pads $name] ? "$name [dict get $pads $name]" : "$name 0"} }] {, }],\
  stray pad nets {$stray}"

# Read the abstract's pins and their shapes
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts "handoff check: tcc_chip.lef macro is $width by $height um with [llength [$master getMTerms]] pins"
set shapes [dict create]
set shape_total 0
set bad_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set shapes $name 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shape_total
      dict incr shapes $name
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if { $layer ne "TopMetal2" || $x1 - $x0 != 70 || $y1 - $y0 != 70
           || $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height } {
        lappend bad_shapes "$name $layer ($x0 $y0 $x1 $y1)"
      }
    }
  }
}
verdict "lef pads" [expr {$shape_total == $pad_count}] "$shape_total pin shapes, $pad_count expected"
verdict "lef shapes" [expr {[llength $bad_shapes] == 0}] \
  "every pin shape a 70 um square on TopMetal2 inside the macro, not {$bad_shapes}"

# Compare the abstract's pins with the netlist's ports and supplies
set expected [concat [dict keys $ports] [dict keys $supplies]]
set missing [missing_from $expected [dict keys $shapes]]
set extra [missing_from [dict keys $shapes] $expected]
verdict "lef names" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $shapes] pins, missing {$missing}, unexpected {$extra}"
set mismatches {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [dict exists $ports $name] } {
    set want_direction [dict get $ports $name]
    set want_use SIGNAL
  } elseif { [dict exists $supplies $name] } {
    set want_direction [$mterm getIoType]
    set want_use [dict get $supplies $name]
  } else {
    continue
  }
  set want_shapes [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
  if { [$mterm getIoType] ne $want_direction || [$mterm getSigType] ne $want_use
       || [dict get $shapes $name] != $want_shapes } {
    lappend mismatches "$name [$mterm getIoType] [$mterm getSigType] [dict get $shapes $name]\
      against $want_direction $want_use $want_shapes"
  }
}
verdict "lef pins" [expr {[llength $mismatches] == 0}] \
  "direction, use and shape count of each pin as in the netlist, not {$mismatches}"

if { $failures } {
  puts "handoff check: FAIL tcc_chip.lef and tcc_chip.v, $failures items failed"
  exit 1
}
puts "handoff check: PASS tcc_chip.lef and tcc_chip.v"
