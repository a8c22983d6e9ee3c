# Repair after the clock tree

# Read the flow constraints again on the built tree
set ::clock_tree_built 1
read_sdc $::env(CTS_REPAIR_SDC)
set_propagated_clock [all_clocks]

# Join each SRAM's two clock pins
source [file join [file dirname [info script]] sram_clock.tcl]

# Delay the rising-edge port registers
# Each FIFO's storage takes the second half-word on the rising edge of its
# port clock, beside the falling-edge first half. The output link's rising
# half runs likewise beside its falling half. The last cell of each chain
# drives up to eight clock pins, so it is a buffer of the tree's leaf size:
# a buf_1 or a delay cell there gave 166 ps of clock slew at the typical
# corner, over the 150 ps limit.
source [file join [file dirname [info script]] cts_balance.tcl]
foreach port {a b c} {
  foreach cell {sg13g2_dlygate4sd2_1 sg13g2_buf_4} {
    delay_clock_pins u_core.u_datapath.u_port_${port}.u_fifo.storage* $cell port_${port}_balance
  }
}
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_buf_4} {
  delay_clock_pins u_core.u_datapath.u_output.rise_half* $cell output_balance
}

estimate_parasitics -placement
report_clock_skew -digits 3

# Repair setup and hold at both corners
repair_timing_helper

# Legalise the balance and repair buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
