# Trigger concentrator, scan capture mode

set constraints [file dirname [info script]]

# Capture through the functional logic; the crossings are same-clock paths here
set_case_analysis 0 [get_ports SCAN_EN]

source $constraints/tcc_test.tcl
