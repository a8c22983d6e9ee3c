# Spare and decap cells on the release 1.1 database

set step "spare edit"

# Read the slow corner, the routed database and the functional constraints,
# so that the router weighs the slack of the nets that it moves
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts "$step: [dict size $start_insts] cells and [dict size $start_nets] nets in the release 1.1 database"

# Take the fill cells out and open an incremental route
remove_fillers
global_route -start_incremental

proc new_inst { master_name name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "spare edit: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if { $inst eq "NULL" } {
    error "spare edit: cell $name exists already"
  }
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    error "spare edit: net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# Create the spare, tie and decap cells at their planned sites
# The plan legalised them into the free sites of the rows, so no old cell
# moves.
set file [open $::env(SPARE_PLACES)]
set clusters 0
set spares {}
set tie_of [dict create]
set decaps [dict create]
foreach line [split [read $file] \n] {
  set kind [lindex $line 0]
  if { $kind eq "cluster" } {
    incr clusters
  } elseif { $kind eq "cell" } {
    lassign $line kind name master x y orient tie
    set inst [new_inst $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if { [regexp {^(spare_c[0-9]+)_tie_([0-9]+)$} $name -> prefix index] } {
      set net [new_net "${prefix}_low_$index"]
      [$inst findITerm L_LO] connect $net
    } elseif { [string match "spare_c*" $name] } {
      lappend spares $inst
      dict set tie_of $name $tie
    } else {
      dict incr decaps $master
    }
  }
}
close $file
puts "$step: $clusters clusters, [llength $spares] spare cells"
dict for {master count} $decaps {
  puts "$step: $count $master"
}

# Tie every spare input low through the tie cell beside it
# A spare flip-flop then sits in reset with its clock still. Each tie cell
# drives at most eight inputs, the library's fanout limit.
set tie_nets [dict create]
foreach inst $spares {
  set tie [dict get $tie_of [$inst getName]]
  if { ![regexp {^(spare_c[0-9]+)_} [$inst getName] -> prefix] || ![string match "${prefix}_tie_*" $tie] } {
    error "spare edit: [$inst getName] is planned on $tie, not on a tie cell of its cluster"
  }
  set net [[[$block findInst $tie] findITerm L_LO] getNet]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
      $iterm connect $net
    }
  }
  dict set tie_nets $tie $net
}
dict for {name net} $tie_nets {
  if { [llength [$net getITerms]] > 9 } {
    error "spare edit: tie net $name drives [expr {[llength [$net getITerms]] - 1}] inputs"
  }
}
set tie_nets [dict values $tie_nets]
puts "$step: [llength $tie_nets] tie nets"

# Fill the narrow gaps that are left and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route the tie nets with every other net held
set held {}
foreach net [$block getNets] {
  if { [dict exists $start_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Hold the tie nets' global route to Metal1 and Metal2, so that a metal-only
# change can cut a spare input there, and set the signal layers back before
# the detailed route, which would otherwise route every net with wire above
# Metal2 anew. The router still takes most tie nets onto Metal3 and above,
# which the spare check reports.
set_routing_layers -signal Metal1-Metal2
global_route -end_incremental -allow_congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -first_nets [lmap net $tie_nets { $net getName }] \
  -output_drc $::env(SPARE_REPORT_DIR)/edit_drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}

check_antennas -report_file $::env(SPARE_REPORT_DIR)/edit_antennas.rpt

set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] && ![string match FILLER* [$inst getName]] } {
    incr added
  }
}
puts "$step: $added cells added, fill cells aside"
write_db $::env(SPARE_OUTPUT)
