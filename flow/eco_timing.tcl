# Timing repair on the routed layout

set eco $::env(ECO_NAME)
set step "eco $eco"
set corner $::env(ECO_CORNER)
set kind $::env(ECO_REPAIR)
set margin $::env(ECO_MARGIN)

# Read one corner, as sign-off does
# With both corners in one session, hold repair at a margin of 0.05 ns
# added 36 buffers where the fast corner alone needed 16.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Annotate the extracted wires
read_spef $::env(ECO_SPEF_PREFIX)_$corner.spef

proc eco_report { step when } {
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  set setup_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  set hold_tns [expr {1e9 * [sta::total_negative_slack_cmd min]}]
  puts [format "$step: %s, setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns), %d pins over their slew limit" \
    $when $setup $setup_tns $hold $hold_tns [sta::max_slew_violation_count]]
}
eco_report $step "before repair on extracted wires"

# Note each cell's master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair with the fill cells out of the rows
# The last gasp of setup repair may change the clock tree, whose balance
# of the port registers was set before routing, so it is left out.
remove_fillers
global_route -start_incremental
set options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
if { $kind eq "setup" } {
  repair_timing -setup -setup_margin $margin {*}$options
} else {
  # Keep the drivers of the SRAM inputs as they are
  # The hold pass reads the fast corner alone. It sized down a buffer that
  # drove 0.5 mm of routed wire to an SRAM address pin, which left that pin
  # 0.13 ns past the SRAM's slew limit at the slow corner.
  set kept 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] getType] ne "BLOCK" } {
          set_dont_touch [get_cells -quiet [[$driver getInst] getName]]
          incr kept
        }
      }
    }
  }
  puts "$step: $kept drivers of SRAM inputs kept"
  repair_timing -hold -hold_margin $margin {*}$options
}

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend changed $inst
  } elseif { [dict get $before $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
puts "$step: [llength $changed] cells added or resized"

# Legalise those cells only
# Every other cell is locked while the rows are legalised, so that the routed
# wires of untouched nets keep their pins.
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

# Route the nets of the new cells again
# A resized or moved cell keeps the wires of its nets, and the router mends
# them at its pins. Routing those nets anew moved long scan-out wires beside
# functional paths, whose setup slack at the slow corner fell by 0.15 ns.
set rewired [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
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
puts "$step: [dict size $rewired] nets of new cells routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT_DIR)/${eco}_drc.rpt -verbose 1

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(ECO_REPORT_DIR)/${eco}_antennas.rpt

eco_report $step "after repair, new nets estimated"
write_db $::env(ECO_OUTPUT)
