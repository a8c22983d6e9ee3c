# Spare and decap cells on the release 1.1 database

set step "spare edit"

read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# Read the cluster recipe and places
set recipe {}
set file [open $::env(SPARE_RECIPE)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    lappend recipe $line
  }
}
close $file

set clusters {}
set file [open $::env(SPARE_CLUSTERS)]
foreach line [split [read $file] \n] {
  if { [lindex $line 0] eq "cluster" } {
    lappend clusters [lrange $line 1 3]
  }
}
close $file
puts "$step: [llength $clusters] clusters of [llength $recipe] kinds"

# Build each cluster at its place
# Every signal input is tied low, the flip-flops' clock and reset too, so a
# spare flip-flop sits in reset with its clock still. Each tie cell drives at
# most eight inputs, the library's fanout limit.
set tie_fanout 8
set spares {}
set ties {}
set tie_nets {}
foreach cluster $clusters {
  lassign $cluster index x y
  set prefix "spare_c$index"
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set inputs {}
  foreach entry $recipe {
    lassign $entry kind master count
    for {set i 0} {$i < $count} {incr i} {
      set inst [new_inst $master "${prefix}_${kind}_$i"]
      $inst setLocation $x_dbu $y_dbu
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
          lappend inputs $iterm
        }
      }
    }
  }
  set tie_count [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set j 0} {$j < $tie_count} {incr j} {
    set tie [new_inst sg13g2_tielo "${prefix}_tie_$j"]
    $tie setLocation $x_dbu $y_dbu
    $tie setPlacementStatus PLACED
    set net [new_net "${prefix}_tie_$j"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$j * $tie_fanout}] [expr {$j * $tie_fanout + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
    lappend tie_nets $net
  }
}
puts "$step: [llength $spares] spare cells, [llength $ties] tie cells and [llength $tie_nets] tie nets"

# Legalise the new cells with every other cell locked
# The legaliser takes one cell after the other, largest first, so that a
# cluster stays round its place.
set held_status [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start_insts [$inst getName]] } {
    set status [$inst getPlacementStatus]
    if { $status eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      dict set held_status [$inst getName] $inst
    }
  }
}
detailed_placement -use_diamond_legalizer -max_displacement 60
dict for {name inst} $held_status {
  $inst setPlacementStatus PLACED
}

# Report how far each cluster spread
set worst 0
foreach cluster $clusters {
  lassign $cluster index x y
  set spread 0
  foreach inst [concat $spares $ties] {
    if { [string match "spare_c${index}_*" [$inst getName]] } {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
      set spread [expr {max($spread, $distance)}]
    }
  }
  set worst [expr {max($worst, $spread)}]
}
puts [format "$step: cluster cells lie within %.1f um of their places" $worst]

# Fill the free row space with decap cells, then fill cells
filler_placement -prefix decap_ $::env(SPARE_DECAP_CELLS)
filler_placement $::env(FILL_CELLS)
global_connect

set decaps [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "decap_*" [$inst getName]] } {
    dict incr decaps $master
  }
}
dict for {master count} $decaps {
  puts "$step: $count $master"
}

# Route the tie nets on Metal1 and Metal2 with every other net held
# A metal-only change cuts a spare input from its tie there.
set held {}
foreach net [$block getNets] {
  if { [dict exists $start_nets [$net getName]] && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_routing_layers -signal Metal1-Metal2
global_route -end_incremental
detailed_route -first_nets [lmap net $tie_nets { $net getName }] -no_timing \
  -output_drc $::env(SPARE_REPORT_DIR)/edit_drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}

check_placement -verbose
check_antennas -report_file $::env(SPARE_REPORT_DIR)/edit_antennas.rpt

set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_insts [$inst getName]] && ![string match FILLER* [$inst getName]] } {
    incr added
  }
}
puts "$step: $added cells added, fill cells aside"
write_db $::env(SPARE_OUTPUT)
