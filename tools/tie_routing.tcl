# Spare tie nets on Metal2

# The tie nets of the spare clusters stay on Metal1 and Metal2, so that a
# metal-only change cuts a spare input there. laypnr keeps a layer range per
# net through global and detailed routing when it is given before each.
set tie_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [string match spare_c*_low_* [$net getName]] } {
    lappend tie_nets [$net getName]
  }
}
if { [llength $tie_nets] == 0 } {
  utl::error FLW 960 "Tie routing: no spare tie net in the layout."
}
set_net_routing -layers Metal2 [get_nets $tie_nets]
puts "tie routing: [llength $tie_nets] spare tie nets held to Metal2"
