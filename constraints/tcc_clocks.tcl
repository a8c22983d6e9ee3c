# Functional clocks

# Core clock
create_clock -name CLK -period 8.3167 [get_ports CLK]

# Front-end port clocks, forwarded with their data
create_clock -name A_CLK -period 24.9501 [get_ports A_CLK]
create_clock -name B_CLK -period 24.9501 [get_ports B_CLK]
create_clock -name C_CLK -period 24.9501 [get_ports C_CLK]

# Register ring
create_clock -name RING_CLK -period 100.0 [get_ports RING_CLK]

# The divider's last gate carries the divided clock: rising with CLK edge 1 through the
# rising-edge flop and falling with edge 4 through the falling-edge flop. A clock on a flop
# output stops the tree builder, so it stands on the OR gate.
create_generated_clock -name OUT_CLK -source [get_ports CLK] -edges {1 4 7} \
  [get_pins u_core.u_datapath.u_out_clock.u_or/X]

# Forwarded copy at the pin, the reference of OUT_DATA. It follows the gate's clock through
# combinational cells alone, so its latency never runs back through the divider's registers.
create_generated_clock -name OUT_CLK_PORT -combinational \
  -source [get_pins u_core.u_datapath.u_out_clock.u_or/X] -master_clock OUT_CLK \
  [get_ports OUT_CLK]
