# Hand-off constraints of one mode

foreach lib [split [string trim $::env(VIEW_LIBS)]] {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design tcc_chip
read_sdc $::env(VIEW_SDC)

# Propagate every clock, as sign-off does on the routed netlist
# The mode's files leave this to the flow, which builds the tree from ideal clocks.
set_propagated_clock [all_clocks]

# Write the mode's constraints as one file, with every source line resolved
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
