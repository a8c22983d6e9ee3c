# Trigger concentrator, scan shift mode

set constraints [file dirname [info script]]

# Shift the scan chains
set_case_analysis 1 [get_ports SCAN_EN]

source $constraints/tcc_test.tcl
