# Functional port budgets

# Front-end ports: each half-word is valid 5.0 ns after its edge of the forwarded clock
# until 1.0 ns after the next edge, at the pins
foreach port {A B C} {
  set data [get_ports ${port}_DATA*]
  set_input_delay -clock ${port}_CLK -max 5.0 $data
  set_input_delay -clock ${port}_CLK -min 1.0 $data
  set_input_delay -clock ${port}_CLK -clock_fall -add_delay -max 5.0 $data
  set_input_delay -clock ${port}_CLK -clock_fall -add_delay -min 1.0 $data
}

# Output link: each half-word is valid 5.5 ns before the next edge of OUT_CLK at the pin
set data [get_ports OUT_DATA*]
set_output_delay -clock OUT_CLK_PORT -max 5.5 $data
set_output_delay -clock OUT_CLK_PORT -min 0.0 $data
set_output_delay -clock OUT_CLK_PORT -clock_fall -add_delay -max 5.5 $data
set_output_delay -clock OUT_CLK_PORT -clock_fall -add_delay -min 0.0 $data

# Register ring: 45 ns in and 45 ns out of the 100 ns period
set_input_delay -clock RING_CLK -max 45.0 [get_ports RING_DIN]
set_input_delay -clock RING_CLK -min 0.0 [get_ports RING_DIN]
set_output_delay -clock RING_CLK -max 45.0 [get_ports RING_DOUT]
set_output_delay -clock RING_CLK -min 0.0 [get_ports RING_DOUT]
