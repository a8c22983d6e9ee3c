# Wire parasitics of the estimates

# Take vias, clock wires and resistance from the platform
source $::env(PLATFORM_DIR)/setRC.tcl

# Set the signal layers' capacitance at each corner
# The values are a least-squares fit of sign-off's extraction of release
# 3.1's routed layout (run signoff_r31_2), over the 13,728 nets with more
# than 30 um of wire. The platform gives Metal5 0.086 fF/um, about half of
# what extraction finds under this grid, so the repairs before the route
# saw long Metal5 nets at half their load and setup lost up to 0.45 ns
# in the route.
set wire_capacitance {
  slow {Metal2 1.436E-04 Metal3 1.929E-04 Metal4 1.461E-04 Metal5 1.791E-04}
  fast {Metal2 1.128E-04 Metal3 1.515E-04 Metal4 1.148E-04 Metal5 1.407E-04}
}
set wire_resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
# Keep to names of its own, since the scripts that source it have a corner variable
foreach wire_corner [sta::corners] {
  set wire_corner_name [$wire_corner name]
  if { ![dict exists $wire_capacitance $wire_corner_name] } {
    error "wire_rc.tcl: no wire values for corner $wire_corner_name; define the corners slow and fast"
  }
  foreach {wire_layer wire_cap} [dict get $wire_capacitance $wire_corner_name] {
    set_layer_rc -corner $wire_corner_name -layer $wire_layer -capacitance $wire_cap \
      -resistance [dict get $wire_resistance $wire_layer]
  }
}
