# Metal-only edit on the release 1.2 database

set step "metal edit"

# Read the slow corner, the routed database and the functional constraints,
# so that the router weighs the slack of the nets that it routes
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(METAL_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(METAL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Record the cells and their places, which must not change
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "$step: [dict size $start_cells] cells, fill included, in the release 1.2 database"

global_route -start_incremental

# Apply the plan's pin edits
# Each edit names the net that the pin leaves, which must be the pin's net
# now, so a plan written for another database stops here.
set touched [dict create]
set untouched {}
set edits 0
proc edit { inst_name pin net_name old_name } {
  set inst [$::block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "metal edit: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "metal edit: $inst_name has no pin $pin"
  }
  set current [$iterm getNet]
  set current_name [expr { $current eq "NULL" ? "" : [$current getName] }]
  if { $current_name ne $old_name } {
    error "metal edit: $inst_name/$pin is on '$current_name', the plan expects '$old_name'"
  }
  set net [$::block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }

  # Lift dont_touch for the edit, and set it back after the route
  foreach object [list $inst $net $current] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend ::untouched $object
    }
  }
  if { $current ne "NULL" } {
    $iterm disconnect
    dict set ::touched $current_name 1
  }
  $iterm connect $net
  dict set ::touched $net_name 1
  incr ::edits
}
source $::env(METAL_EDITS)
puts "$step: $edits pin edits, [dict size $touched] nets with changed pins"

# Check that no cell was added, removed, moved or resized
proc check_cells { when } {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::start_cells $name] } {
      error "metal edit: new cell $name $when"
    }
    if { [dict get $::start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      error "metal edit: $name changed its master or place $when"
    }
  }
  if { [llength [$::block getInsts]] != [dict size $::start_cells] } {
    error "metal edit: the cell count changed $when"
  }
  puts "metal edit: [dict size $::start_cells] cells as before, $when"
}
check_cells "after the pin edits"

# Take the wires of the changed nets away and hold every other net
set changed {}
dict for {name _} $touched {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net
}
set held {}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "$step: [llength $changed] nets to route, [llength $held] held"

# Route the changed nets
# The antenna rule is met by the router's layer changes alone: no diode is
# inserted, since a diode would be a new cell.
global_route -end_incremental -allow_congestion
detailed_route -first_nets [lmap net $changed { $net getName }] \
  -output_drc $::env(METAL_REPORT_DIR)/edit_drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}
foreach object [lsort -unique $untouched] {
  $object setDoNotTouch 1
}
check_antennas -report_file $::env(METAL_REPORT_DIR)/edit_antennas.rpt
check_cells "after the route"

# List the changed nets for the record
set list [open $::env(METAL_REPORT_DIR)/changed_nets.txt w]
foreach net $changed {
  puts $list "[$net getName] [llength [$net getITerms]]"
}
close $list
write_db $::env(METAL_OUTPUT)
