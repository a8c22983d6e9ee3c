# Placed netlist

read_db $::env(NETLIST_SOURCE)

# Leave out bond pads, pad fillers and corners
# They have no logic view, and a bond pad on a signal port would be read
# as a second driver of that port. The database itself is not written.
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] in {COVER PAD_SPACER} } {
    odb::dbInst_destroy $inst
    incr dropped
  }
}

write_verilog $::env(NETLIST_OUTPUT)
puts "netlist: wrote $::env(NETLIST_OUTPUT), $dropped cover and pad spacer cells left out"
