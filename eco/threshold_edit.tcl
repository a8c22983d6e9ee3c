# Group threshold ECO on the release 1.0 database

set step "eco edit"

# Read the slow corner and the routed database
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "$step: [dict size $start_insts] cells and [dict size $start_nets] nets in the release 1.0 database"

# Take the fill cells out and let the router follow the edits
remove_fillers
global_route -start_incremental

# Index the registers by their RTL names
# The database keeps the brackets of the netlist's names escaped.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name { name } {
  return [string map {\\ {}} $name]
}

set ::registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_?$} [plain_name [$inst getName]] -> base] } {
    dict set ::registers $base $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "eco edit: no register $name in the database"
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "eco edit: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net { name {type SIGNAL} } {
  set net [odb::dbNet_create $::block [db_name $name]]
  if { $net eq "NULL" } {
    error "eco edit: net $name exists already"
  }
  $net setSigType $type
  return $net
}

proc new_inst { master_name name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco edit: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if { $inst eq "NULL" } {
    error "eco edit: cell $name exists already"
  }
  return $inst
}

# Read the synthesised ECO logic
set file [open $::env(ECO_CONE)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
set cone_cells {}
foreach {all master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $pins] {
    lappend connections $pin $net
  }
  lappend cone_cells [list $master $name $connections]
}
puts "$step: [llength $cone_cells] cells in the ECO logic"

set bits 23
set word_bits 28
set prefix eco_threshold

# Create the threshold register
# Each bit is a scan flop with the core reset and the scan enable of the
# reply register bit of the same index, which sits beside it.
set flops {}
for {set bit 0} {$bit < $bits} {incr bit} {
  set template [register "u_core.u_reg_bank.reply_data\[$bit\]"]
  set flop [new_inst sg13g2_sdfrbpq_1 "u_core.u_reg_bank.group_threshold\[$bit\]\$_DFFE_PN0P_"]
  [$flop findITerm RESET_B] connect [pin_net $template RESET_B]
  [$flop findITerm SCE] connect [pin_net $template SCE]
  set q [new_net "u_core.u_reg_bank.group_threshold\[$bit\]"]
  [$flop findITerm Q] connect $q
  lappend flops $flop
}

# Clock the register from new leaves
# The reply register's leaves carry 7 or 8 sinks of the 8 allowed, so the new
# flops get leaves of their own, on the parent net with the most room, so that
# their clock reaches them at the same depth.
set parents [dict create]
for {set bit 0} {$bit < $bits} {incr bit} {
  set leaf_net [pin_net [register "u_core.u_reg_bank.reply_data\[$bit\]"] CLK]
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
      set parent [pin_net $leaf A]
      dict set parents [$parent getName] [list $parent [[$leaf getMaster] getName]]
    }
  }
}
set leaves [expr {($bits + 7) / 8}]
set best ""
dict for {name entry} $parents {
  lassign $entry parent master
  set sinks [expr {[llength [$parent getITerms]] - 1}]
  puts "$step: clock parent $name has $sinks sinks"
  if { $sinks + $leaves <= 8 && ($best eq "" || $sinks < $best_sinks) } {
    set best $entry
    set best_sinks $sinks
  }
}
if { $best eq "" } {
  error "eco edit: no parent clock net has room for $leaves leaves"
}
lassign $best parent leaf_master
puts "$step: $leaves new clock leaves ($leaf_master) on [$parent getName]"
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set buffer [new_inst $leaf_master "clkbuf_${prefix}_$leaf"]
  [$buffer findITerm A] connect $parent
  set clock_net [new_net "clknet_${prefix}_$leaf" CLOCK]
  [$buffer findITerm X] connect $clock_net
  foreach flop [lrange $flops [expr {8 * $leaf}] [expr {8 * $leaf + 7}]] {
    [$flop findITerm CLK] connect $clock_net
  }
}

# Map the ECO logic's ports onto the database
set ports [dict create]
proc map_registers { port name width } {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set ::ports "$port\[$bit\]" [pin_net [register "$name\[$bit\]"] Q]
  }
}
map_registers bridge_state u_core.u_reg_bank.bridge_state 3
map_registers run_state u_core.u_reg_bank.run_state 3
map_registers command_address u_core.u_reg_bank.command_address 11
map_registers reply_data u_core.u_reg_bank.reply_data $bits
map_registers phase u_core.u_frame_counter.phase 2
map_registers first_sum u_core.u_datapath.u_top2.first_sum $bits
map_registers second_sum u_core.u_datapath.u_top2.second_sum $bits
dict set ports run [pin_net [register u_core.u_reg_bank.run] Q]
dict set ports command_write [pin_net [register u_core.u_reg_bank.command_write] Q]
dict set ports first_present [pin_net [register u_core.u_datapath.u_top2.first_present] Q]
dict set ports second_present [pin_net [register u_core.u_datapath.u_top2.second_present] Q]

# The new next-state nets take over the D pins, and the old ones feed the ECO logic
proc replace_next { port old_port register_name width } {
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop [register "$register_name\[$bit\]"]
    set d [$flop findITerm D]
    dict set ::ports "$old_port\[$bit\]" [pin_net $flop D]
    $d disconnect
    set net [new_net "${::prefix}_$port\[$bit\]"]
    $d connect $net
    dict set ::ports "$port\[$bit\]" $net
  }
}
replace_next reply_next reply_next_old u_core.u_reg_bank.reply_data $bits
replace_next word_next word_next_old u_core.u_datapath.u_output.word_flipped $word_bits

for {set bit 0} {$bit < $bits} {incr bit} {
  set flop [lindex $flops $bit]
  dict set ports "threshold\[$bit\]" [[$flop findITerm Q] getNet]
  set net [new_net "${prefix}_threshold_next\[$bit\]"]
  [$flop findITerm D] connect $net
  dict set ports "threshold_next\[$bit\]" $net
}

# Build the ECO logic
set cone_insts {}
foreach cell $cone_cells {
  lassign $cell master name connections
  set inst [new_inst $master "${prefix}_[string trim $name _]"]
  foreach {pin net_name} $connections {
    if { ![dict exists $ports $net_name] } {
      dict set ports $net_name [new_net "${prefix}_net_[string trim $net_name _]"]
    }
    [$inst findITerm $pin] connect [dict get $ports $net_name]
  }
  lappend cone_insts $inst
}

# Check that every port bit of the ECO logic found its net
foreach {name net} $ports {
  if { [llength [$net getITerms]] < 2 } {
    error "eco edit: net [$net getName] of $name has no load or no driver"
  }
}

# Put the register on the chains
# Each chain takes the share that keeps the lengths within one of each other,
# ahead of its rising-edge register nearest the reply register, so that the
# scan links stay short.
set file [open $::env(ECO_CHAIN_ORDER)]
set takes [dict create]
set members [dict create]
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind chain_index third fourth
  if { $kind eq "take" } {
    dict set takes $chain_index $third
  } else {
    dict lappend members $chain_index [list $third $fourth]
  }
}
close $file

set xs {}
set ys {}
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [[register "u_core.u_reg_bank.reply_data\[$bit\]"] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set anchor_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set anchor_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set remaining $flops
set file [open $::env(ECO_CHAIN_INSERT) w]
dict for {chain_index count} $takes {
  if { $count == 0 } {
    continue
  }
  set best ""
  set position 0
  foreach member [dict get $members $chain_index] {
    lassign $member edge name
    set inst [$block findInst [db_name $name]]
    if { $position > 0 && $edge eq "r" && $inst ne "NULL" } {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $inst
        set best_name $name
        set best_distance $distance
      }
    }
    incr position
  }
  if { $best eq "" } {
    error "eco edit: chain $chain_index has no rising-edge register to insert ahead of"
  }
  set taken [lrange $remaining 0 [expr {$count - 1}]]
  set remaining [lrange $remaining $count end]
  set scd [$best findITerm SCD]
  set link [$scd getNet]
  $scd disconnect
  foreach flop $taken {
    [$flop findITerm SCD] connect $link
    set link [[$flop findITerm Q] getNet]
  }
  $scd connect $link
  puts $file "$chain_index before $best_name [join [lmap flop $taken { plain_name [$flop getName] }]]"
  puts [format "$step: chain %d takes %d ahead of %s, %.0f um from the reply register" \
    $chain_index $count $best_name [expr {$best_distance / 1000.0}]]
}
close $file
if { [llength $remaining] } {
  error "eco edit: [llength $remaining] new registers have no chain"
}

# Place each new cell at the centre of its placed neighbours
# Cells of the ECO logic that only meet other new cells take their places in
# later rounds.
set new_insts [concat $flops $cone_insts]
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0 } {
    lappend new_insts $inst
  }
}
set placed [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    dict set placed [$inst getName] 1
  }
}

# Flops and clock leaves stand beside the reply register, and the ECO logic
# is placed from the old cells first, so that the compares sit at the word
# register and the threshold wires are buffered across the strip.
for {set bit 0} {$bit < $bits} {incr bit} {
  lassign [[register "u_core.u_reg_bank.reply_data\[$bit\]"] getLocation] x y
  set flop [lindex $flops $bit]
  $flop setLocation [expr {$x + 6000}] $y
  $flop setPlacementStatus PLACED
}
set held_back [dict create]
foreach flop $flops {
  dict set held_back [$flop getName] 1
}
foreach inst [$block getInsts] {
  if { [string match "clkbuf_${prefix}_*" [$inst getName]] } {
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    dict set held_back [$inst getName] 1
  }
}
for {set round 0} {$round < 10} {incr round} {
  set moved 0
  foreach inst $new_insts {
    if { [dict exists $placed [$inst getName]] || [dict exists $held_back [$inst getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour ne $inst && [dict exists $placed [$neighbour getName]] && [[$neighbour getMaster] getType] ne "BLOCK" } {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]

    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    incr moved
  }
  if { $moved == 0 } {
    break
  }
}
dict for {name value} $held_back {
  dict set placed $name 1
}
foreach inst $new_insts {
  if { ![dict exists $placed [$inst getName]] } {
    error "eco edit: [$inst getName] meets no placed cell"
  }
}
puts "$step: [llength $new_insts] new cells placed at their neighbours"

# Keep repair off every net that the ECO does not touch, and off every old cell
# Resizing an old cell moved it in legalisation, so the repairs here and in
# the later passes size new cells and buffer instead. The old cells stay
# under dont_touch in the database that this script writes.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
set held {}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
puts "$step: [dict size $touched] nets touched, [llength $held] others held"

# Repair slew, capacitance and fanout on the touched nets
# The threshold runs 1.1 mm to the compares, and the reset and scan enable
# nets of the reply register were full.
# Repair the touched nets only
estimate_parasitics -placement
repair_design

# Legalise the new cells with every other cell locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_insts $name] || [dict get $start_insts $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "$step: [llength $changed] cells added or resized and legalised"

# Route the nets of the changed cells again
set rewired [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set rewired [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set old_nets 0
dict for {name net} $rewired {
  if { [dict exists $start_nets $name] } {
    incr old_nets
  }
}
puts "$step: [dict size $rewired] nets routed again, $old_nets of them in the release 1.0 database"

# Route with the untouched nets still held, so that their wires stay
# The router cures antennas on the nets that it routes. Repair on the global
# routes put bridges into 85 untouched nets that sign-off had passed.
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT_DIR)/edit_drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(ECO_REPORT_DIR)/edit_antennas.rpt

set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] && ![string match FILLER* [$inst getName]] } {
    incr added
  }
}
puts "$step: $added cells added, fill cells aside"
write_db $::env(ECO_OUTPUT)
