# Hand-off constraints of one mode

foreach lib [split [string trim $::env(VIEW_LIBS)]] {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design tcc_chip
read_sdc $::env(VIEW_SDC)

# Write the mode's constraints as one file, with every source line resolved
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "views: wrote $::env(VIEW_OUT)"
