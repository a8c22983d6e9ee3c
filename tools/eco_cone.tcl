# Synthesis of the group threshold ECO logic

# Take the output folder
set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize [lindex $argv 0]]
file mkdir $out
puts "eco cone: writing into $out"

set_thread_count 4

# Read the slow corner and the cell views, as the chip's synthesis does
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_layout_estimate -no_port_buffers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_rtl -top threshold_cone $root/eco/threshold_cone.sv

# The cone sits between registers of the core clock. The threshold comes
# from the reply register's corner, 1.1 mm from the compares and on a later
# clock leaf, so its inputs arrive 2.5 ns into the cycle. An area build
# made the compares ripple chains of 24 gates, 3.6 ns short on the layout.
create_clock -name CLK -period 8.3167
set_input_delay 1.0 -clock CLK [all_inputs]
set_input_delay 2.5 -clock CLK [get_ports threshold*]
set_output_delay 2.0 -clock CLK [all_outputs]

synthesize -effort high -goal speed

# Write the netlist and count its cells
write_netlist $out/threshold_cone.v
report_cell_usage > $out/cell_usage.txt
set cells [llength [get_cells *]]
puts "eco cone: $cells cells"
set file [open $out/cells.txt w]
puts $file "cells $cells"
close $file
puts "eco cone: done"
