# Test clock and tester timing

# Scan clock; in test mode every register runs on CLK
create_clock -name CLK -period 40.0 [get_ports CLK]

# Put every register on CLK through the clock muxes and bypass the reset synchronisers
set_case_analysis 1 [get_ports TEST_MODE]

source $constraints/tcc_board.tcl

# Drive every input, scan inputs and the test reset included, between 5 and 10 ns after the
# CLK edge at the pins, and strobe every output 10 ns before the next edge. RING_RST_N reaches
# no register in test mode and has a delay only so that no input is left without one.
set inputs [get_ports {A_DATA* B_DATA* C_DATA* RING_DIN RST_N RING_RST_N}]
set_input_delay -clock CLK -max 10.0 $inputs
set_input_delay -clock CLK -min 5.0 $inputs
set outputs [get_ports {OUT_DATA* OUT_CLK RING_DOUT}]
set_output_delay -clock CLK -max 10.0 $outputs
set_output_delay -clock CLK -min 0.0 $outputs

# Give BIST_MODE a start point on the scan clock
set_input_delay -clock CLK 0.0 [get_ports BIST_MODE]
# BIST_MODE is held still by the tester and only reaches its synchroniser: bound it in
# place of a clocked check
set_max_delay 8.0 -ignore_clock_latency -from [get_ports BIST_MODE]
# BIST_MODE: no hold relation to the scan clock
set_false_path -hold -from [get_ports BIST_MODE]

source $constraints/tcc_margins.tcl
