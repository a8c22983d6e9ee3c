# Trigger concentrator, constraints for synthesis and layout

# The test pins stay free here, so that each clock mux passes both its clocks. Clock tree
# and hold repair then see the paths that the muxes join in test mode, such as a Gray pointer
# into its synchroniser, which are crossings in the functional modes.

set constraints [file dirname [info script]]
source $constraints/tcc_clocks.tcl
source $constraints/tcc_board.tcl
source $constraints/tcc_ports.tcl
source $constraints/tcc_crossings.tcl

# In test mode OUT_DATA carries scan data, and the output registers run on CLK. The scan
# modes time those paths against CLK, so none of them is checked against the forwarded clock.
set_false_path -from [get_clocks CLK] -to [get_clocks OUT_CLK_PORT]
# The port and ring registers reach OUT_DATA only through the scan-out muxes, which carry
# scan data in test mode, where these registers run on CLK as above
foreach clock {A_CLK B_CLK C_CLK RING_CLK} {
  set_false_path -from [get_clocks $clock] -to [get_clocks OUT_CLK_PORT]
}

# Likewise the port and ring pins carry tester data in test mode, where their registers run
# on CLK. Their functional budgets hold against their own clocks only.
set_false_path -from [get_ports {A_DATA* B_DATA* C_DATA*}] -through [get_cells u_core.u_datapath.u_port_*] \
  -to [get_clocks CLK]
set_false_path -from [get_ports RING_DIN] -to [get_clocks CLK]
# The port data pins also drive the scan inputs of the chains' first registers, which the
# kit's scan flops check in every mode, so the functional modes bound those wires from the
# port clocks as crossings. Where a chain starts outside the port receivers, that path stays
# timed here too, so that repair holds its margin.
# Ring output: as above
set_false_path -from [get_clocks CLK] -to [get_ports RING_DOUT]

# Time the scan enable from the core clock
set_input_delay -clock CLK -max 2.0 [get_ports SCAN_EN]
set_input_delay -clock CLK -min 0.0 [get_ports SCAN_EN]

# Give the asynchronous and strapped pins a start point on the core clock
set static_pins [get_ports {RST_N RING_RST_N BIST_MODE TEST_MODE}]
set_input_delay -clock CLK 0.0 $static_pins
# In use the resets and BIST_MODE reach only synchronisers, and TEST_MODE never switches. In
# test mode RST_N and TEST_MODE reach every register through the reset bypass, which has
# about 20 ns of the 40 ns tester cycle: bound their spread by that in place of a clocked check
set_max_delay 20.0 -ignore_clock_latency -from $static_pins
# Asynchronous and strapped pins: no hold relation to any clock
set_false_path -hold -from $static_pins

source $constraints/tcc_margins.tcl
