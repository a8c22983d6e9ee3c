# Synthesis of the trigger concentrator chip

# Take the output folder, then any files that replace sources of the same name
set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
set substitutes [lrange $argv 1 end]
file mkdir $out
puts "synth: writing into $out"

set_thread_count 4

# Read the slow corner, cells first since they set the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Keep pads, clock gates and the cells that layout bars out of the mapping
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Read the technology and cell views, for wires and cell sizes
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/${memory}.lef
}
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Pads stand at every port, so layout adds no port buffers
set_layout_estimate -no_port_buffers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity, so that the
# equivalence checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources in the order of the file list
set sources {}
set list [open $root/rtl/files.f]
foreach line [split [read $list] \n] {
  set line [string trim [regsub {//.*$|#.*$} $line {}]]
  if {$line eq ""} continue
  set path [file join $root $line]
  foreach substitute $substitutes {
    if {[file tail $substitute] eq [file tail $path]} {
      puts "synth: $line replaced by $substitute"
      set path [file normalize $substitute]
    }
  }
  lappend sources $path
}
close $list
read_rtl -top tcc_chip -ignore_assertions $sources

# Constrain as the flow does, with the test pins free
read_sdc -read_dir /opt/signoff $root/constraints/tcc_flow.sdc

# Build for a core clock 1 ns shorter than the real one. The layout's wires
# and the scan flops' longer setup cost about that much, and gatesyn sizes
# its adders and compares to the clock that it sees.
set synthesis_margin 1.0
set_clock_uncertainty -setup [expr {0.25 + $synthesis_margin}] [get_clocks CLK]

# Speed pays at no area: balanced left the tree adders as ripple chains that miss the clock
synthesize -effort high -goal speed -stages $out/stages

# Write the netlist and reports
write_netlist $out/tcc_chip.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -group_path_count 20 > $out/timing.txt
write_register_record $out/registers.tsv

# Count the cells; logic cells leave out buffers, ties, pads and memories
set counts [dict create cells 0 buffers 0 ties 0 pads 0 memories 0 registers 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[string match sg13g2_IOPad* $master]} {
    dict incr counts pads
  } elseif {[get_property $cell is_macro]} {
    dict incr counts memories
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  }
}
dict set counts registers [llength [all_registers -cells]]
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] \
  - [dict get $counts ties] - [dict get $counts pads] - [dict get $counts memories]}]
set report [open $out/cells.txt w]
dict for {kind number} $counts {
  puts $report [format "%-10s %7d" $kind $number]
  puts [format "synth: %-10s %7d" $kind $number]
}
close $report

# Write the flow constraints as one file, with the shared parts in place of their source
# lines, so that the flow can read a copy of it from anywhere
set constraints $root/constraints
set pending [split [string trimright [read [set file [open $constraints/tcc_flow.sdc]]]] \n]
close $file
set lines [list "# Written by tools/synth.tcl from constraints/tcc_flow.sdc and the files it sources"]
while {[llength $pending]} {
  set pending [lassign $pending line]
  if {[regexp {^\s*set constraints } $line]} continue
  if {[regexp {^\s*source \$constraints/(\S+)\s*$} $line -> part]} {
    set file [open $constraints/$part]
    set pending [concat [list ""] [split [string trimright [read $file]] \n] $pending]
    close $file
    continue
  }
  lappend lines $line
}
set file [open $out/tcc_chip.sdc w]
puts $file [join $lines \n]
close $file
puts "synth: done"
