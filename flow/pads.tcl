# Pad ring

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the I/O rows
set db [ord::get_db]
set block [ord::get_db_block]
set corner_master [$db findMaster sg13g2_Corner]
set pad_master [$db findMaster sg13g2_IOPadIn]
set corner_size [ord::dbu_to_microns [$corner_master getWidth]]
set pad_width [ord::dbu_to_microns [$pad_master getWidth]]
set pad_depth [ord::dbu_to_microns [$pad_master getHeight]]
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Pad order, south to north on West and East, west to east on North and South
set pad_order {
  IO_WEST {
    CLK RST_N VDD IOVDD
    A_DATA[0] A_DATA[1] A_DATA[2] A_DATA[3] A_DATA[4] A_DATA[5] A_DATA[6]
    VSS A_CLK
    A_DATA[7] A_DATA[8] A_DATA[9] A_DATA[10] A_DATA[11] A_DATA[12]
    IOVSS VDD RING_RST_N
  }
  IO_SOUTH {
    TEST_MODE SCAN_EN BIST_MODE VSS
    B_DATA[0] B_DATA[1] B_DATA[2] B_DATA[3] B_DATA[4] B_DATA[5]
    IOVDD VDD IOVSS
    B_DATA[6] B_CLK
    B_DATA[7] B_DATA[8] B_DATA[9] B_DATA[10] B_DATA[11]
    VSS B_DATA[12]
  }
  IO_NORTH {
    RING_DIN RING_DOUT RING_CLK
    C_DATA[0] C_DATA[1] C_DATA[2] C_DATA[3] C_DATA[4] C_DATA[5] C_DATA[6]
    C_CLK
    C_DATA[7] C_DATA[8] C_DATA[9] C_DATA[10] C_DATA[11] C_DATA[12]
    VSS VDD VSS IOVDD IOVSS
  }
  IO_EAST {
    OUT_DATA[0] OUT_DATA[1] OUT_DATA[2] OUT_DATA[3]
    OUT_DATA[4] OUT_DATA[5] OUT_DATA[6] OUT_DATA[7]
    OUT_CLK
    OUT_DATA[8] OUT_DATA[9] OUT_DATA[10] OUT_DATA[11]
    OUT_DATA[12] OUT_DATA[13] OUT_DATA[14] OUT_DATA[15]
    VDD VSS VDD IOVDD IOVSS
  }
}

set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

# Find the pad that drives or receives a top-level port
proc pad_of_port { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    error "pad ring: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] getName]
    }
  }
  error "pad ring: no pad on port $port"
}

# Find the supply pads of one kind on one side, in name order
proc supply_pads { master kind side } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] getName] eq $master
         && [string match "*_[string tolower $kind]_${side}*" $name] } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Place the pads of each side as one centred group
# The kit's IOVdd pad breaks Cnt.b where it abuts another pad, so a 1 um
# filler is left on both sides of every supply pad.
set supply_gap 1
set die [$block getDieArea]
set row_start [expr {$io_offset + $corner_size}]

foreach {row tokens} $pad_order {
  set side [string tolower [string index [lindex [split $row _] 1] 0]]
  if { $row eq "IO_WEST" || $row eq "IO_EAST" } {
    set row_length [expr {[ord::dbu_to_microns [$die dy]] - 2 * $row_start}]
  } else {
    set row_length [expr {[ord::dbu_to_microns [$die dx]] - 2 * $row_start}]
  }

  set pads {}
  set supplies {}
  foreach kind {VDD VSS IOVDD IOVSS} {
    dict set supplies $kind [supply_pads [dict get $supply_masters $kind] $kind $side]
  }
  foreach token $tokens {
    if { [dict exists $supply_masters $token] } {
      set free [dict get $supplies $token]
      if { [llength $free] == 0 } {
        error "pad ring: too few $token pads on side $side"
      }
      lappend pads [list [lindex $free 0] 1]
      dict set supplies $token [lrange $free 1 end]
    } else {
      lappend pads [list [pad_of_port $token] 0]
    }
  }

  set gaps 0
  set previous 0
  foreach pad $pads {
    set supply [lindex $pad 1]
    if { $supply || $previous } {
      incr gaps
    }
    set previous $supply
  }
  incr gaps $previous
  set used [expr {[llength $pads] * $pad_width + $gaps * $supply_gap}]
  if { $used > $row_length } {
    error "pad ring: $row needs $used um, the row has $row_length um"
  }

  set cursor [expr {$row_start + floor(($row_length - $used) / 2.0)}]
  set previous 0
  foreach pad $pads {
    lassign $pad name supply
    if { $supply || $previous } {
      set cursor [expr {$cursor + $supply_gap}]
    }
    place_pad -row $row -location $cursor $name
    set cursor [expr {$cursor + $pad_width}]
    set previous $supply
  }
  puts "pad ring: $row [llength $pads] pads, $gaps fillers beside supply pads, $used of $row_length um"
}

# Fill the ring
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# Add the bond pads outside the ring
set bonded {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $bonded \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
