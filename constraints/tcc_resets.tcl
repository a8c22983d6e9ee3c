# Asynchronous reset pins

# Give the reset pins a start point on the core clock
set reset_pins [get_ports {RST_N RING_RST_N}]
set_input_delay -clock CLK 0.0 $reset_pins

# RST_N and RING_RST_N assert asynchronously and only reach reset synchronisers: bound
# their spread across the core in place of a clocked check. The bound also keeps
# RING_RST_N at the bridge's capture flops within a CLK cycle of the ring half's held
# fields clearing, which the core half's two-cycle decode wait relies on.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
# Reset pins: no hold relation to any clock
set_false_path -hold -from $reset_pins
