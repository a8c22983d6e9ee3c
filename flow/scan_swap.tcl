# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
if { [llength [[$block getTopModule] getChildren]] > 0 } {
  utl::error FLW 911 "Scan: the swap edits a flat netlist only."
}

# Map plain flops to scan flops
source [file join [file dirname [info script]] scan_twins.tcl]
set tie_master [$db findMaster sg13g2_tiehi]

# Find the enable on the core side of its pad
set enable_port [$block findBTerm SCAN_EN]
if { $enable_port eq "NULL" || [$enable_port getNet] eq "NULL" } {
  utl::error FLW 910 "Scan: no net on port SCAN_EN."
}
set enable_net [$enable_port getNet]
foreach iterm [$enable_net getITerms] {
  if { ![[$iterm getInst] isPad] } {
    continue
  }
  set pad_output [[$iterm getInst] getFirstOutput]
  set enable_net [$pad_output getNet]
  if { $enable_net eq "NULL" } {
    set enable_net [odb::dbNet_create $block scan_en]
    $pad_output connect $enable_net
  }
}

# Find synchroniser first stages
set sync_pattern {^(.*[./])stage1([\\\[_.$]|$)}
set first_stages {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp $sync_pattern $name -> prefix] } {
    lappend plain_flops $inst
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  set loads {}
  if { $q_net ne "NULL" } {
    foreach iterm [$q_net getITerms] {
      if { [$iterm getIoType] eq "INPUT" } {
        lappend loads $iterm
      }
    }
  }
  set confirmed 0
  if { [llength $loads] == 1 && [$q_net getBTermCount] == 0 } {
    set load [lindex $loads 0]
    set load_name [[$load getInst] getName]
    if { [[$load getMTerm] getName] eq "D"
         && [string first "${prefix}stage2" $load_name] == 0 } {
      set confirmed 1
    }
  }
  if { $confirmed } {
    lappend first_stages $inst
  } else {
    utl::warn FLW 912 "Scan: $name matches the synchroniser pattern but does not feed\
      a second stage alone; it is scanned."
    lappend plain_flops $inst
  }
}

# Keep the constraints that name the flops
set sdc_copy [file join [expr { [info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : "." }] scan_swap_before.sdc]
write_sdc -no_timestamp $sdc_copy

# Swap each flop, keeping its name and nets
set swapped 0
set tied 0
foreach inst $plain_flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set inverted_used [expr { [dict exists $nets Q_N] && [dict get $nets Q_N] ne "NULL" }]
  set twin [lindex [dict get $scan_twin $master_name] [expr { $inverted_used ? 0 : 1 }]]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  if { $status ne "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if { $group ne "NULL" } {
    $group addInst $scan_inst
  }

  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $enable_net

  # tie a reset that synthesis left open
  if { [dict get $nets RESET_B] eq "NULL" } {
    set tie [odb::dbInst_create $block $tie_master "${name}_reset_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset_high"]
    [$tie findITerm L_HI] connect $tie_net
    [$scan_inst findITerm RESET_B] connect $tie_net
    incr tied
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# Read the constraints again, since removing a flop drops the exceptions on its pins
read_sdc $sdc_copy

# Report the swap
set other_sequential 0
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_(dlh|dll|sdfbbp)} [[$inst getMaster] getName]] } {
    incr other_sequential
  }
}
utl::info FLW 913 "Scan: $swapped flops swapped, [llength $first_stages] synchroniser\
  first stages left out, $tied resets tied, enable on net [$enable_net getName]."
if { $other_sequential > 0 } {
  utl::warn FLW 914 "Scan: $other_sequential latches or other registers are not scanned."
}
if { [info exists ::env(REPORTS_DIR)] } {
  set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
  puts $report "flops swapped: $swapped"
  puts $report "resets tied: $tied"
  puts $report "other registers not scanned: $other_sequential"
  puts $report "synchroniser first stages left out: [llength $first_stages]"
  foreach inst $first_stages {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  close $report
}
