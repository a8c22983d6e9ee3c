# Trigger concentrator, memory BIST mode

set constraints [file dirname [info script]]
source $constraints/tcc_clocks.tcl

# Select the functional clocks in every clock mux
set_case_analysis 0 [get_ports TEST_MODE]
# Hold the scan multiplexers in their functional position
set_case_analysis 0 [get_ports SCAN_EN]
# Hold BIST_MODE high, as while the memory test runs. The constant stops at the pin's
# synchroniser, so the BIST engine and the SRAM BIST ports are timed in both modes.
set_case_analysis 1 [get_ports BIST_MODE]

source $constraints/tcc_board.tcl
source $constraints/tcc_ports.tcl
source $constraints/tcc_crossings.tcl
source $constraints/tcc_resets.tcl
source $constraints/tcc_margins.tcl
