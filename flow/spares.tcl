# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]

# Plan the clusters on the legal placement
set plan_def $::env(OBJECTS_DIR)/spare_plan.def
set places $::env(OBJECTS_DIR)/spare_places.txt
write_def $plan_def
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] spare_plan.py] \
  --def $plan_def --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --recipe $::env(SPARE_RECIPE) --avoid {*}$::env(SPARE_AVOID) --out $places 2>@1]
file delete $plan_def

# Create the spare and tie cells at their sites
# They are FIRM, so that this legalisation and those of the tree and the
# repairs move the other cells round them.
set clusters 0
set spares {}
set tie_of [dict create]
set ties {}
set file [open $places]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    cluster {
      incr clusters
    }
    cell {
      lassign $line kind name master_name x y orient tie
      set master [$db findMaster $master_name]
      if { $master eq "NULL" } {
        utl::error FLW 940 "Spares: no cell $master_name in the libraries."
      }
      set inst [odb::dbInst_create $block $master $name]
      if { $inst eq "NULL" } {
        utl::error FLW 941 "Spares: instance $name exists already."
      }
      $inst setOrient [dict get {N R0 FS MX} $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if { [regexp {^(spare_c[0-9]+)_tie_([0-9]+)$} $name -> prefix index] } {
        set net [odb::dbNet_create $block ${prefix}_low_$index]
        if { $net eq "NULL" } {
          utl::error FLW 942 "Spares: net ${prefix}_low_$index exists already."
        }
        $net setSigType SIGNAL
        [$inst findITerm L_LO] connect $net
        lappend ties $inst
      } else {
        lappend spares $inst
        dict set tie_of $name $tie
      }
    }
  }
}
close $file

# Tie every spare input low through the tie cell of its group
# A spare flop then sits in reset with its clock held, on no tree and no chain.
set inputs 0
foreach inst $spares {
  set tie [$block findInst [dict get $tie_of [$inst getName]]]
  set net [[$tie findITerm L_LO] getNet]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
      incr inputs
    }
  }
}
foreach tie $ties {
  set loads [expr { [llength [[[$tie findITerm L_LO] getNet] getITerms]] - 1 }]
  if { $loads < 1 || $loads > 8 } {
    utl::error FLW 943 "Spares: [$tie getName] ties $loads inputs, not 1 to 8."
  }
}

# Keep the repairs off the spares
# A spare flop stays free, because the tree builder stops at a flop under
# dont_touch (ODB-0370).
set kept 0
foreach inst [concat $spares $ties] {
  if { ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
    incr kept
  }
}

# Join the supplies and move the cells that the clusters cover aside
global_connect
detailed_placement
check_placement -verbose

puts "spares: $clusters clusters, [llength $spares] spare cells, [llength $ties] tie cells,\
  $inputs inputs tied, $kept cells under dont_touch"
file copy -force $places $::env(REPORTS_DIR)/spare_places.txt
