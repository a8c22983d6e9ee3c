# Trigger concentrator, functional mode

set constraints [file dirname [info script]]
source $constraints/tcc_clocks.tcl

# Select the functional clocks in every clock mux
set_case_analysis 0 [get_ports TEST_MODE]
# Hold the scan multiplexers in their functional position
set_case_analysis 0 [get_ports SCAN_EN]
# Hold BIST_MODE low, as in use
set_case_analysis 0 [get_ports BIST_MODE]

source $constraints/tcc_board.tcl
source $constraints/tcc_ports.tcl
source $constraints/tcc_crossings.tcl
source $constraints/tcc_resets.tcl
source $constraints/tcc_margins.tcl
