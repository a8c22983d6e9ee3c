# Decap cells in the free rows

set block [ord::get_db_block]

# Fill the rows, decap cells first and widest first
# The placer needs fill cells for the gaps under four sites. They come out
# again here, and the fill stage puts its own into those gaps.
filler_placement -prefix decap_fill_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]

# Name and lock the decap cells, and take the fill cells out
# Locked, the decap cells stay where remove_fillers clears the rows for the
# repairs on the routed layout, and the router's antenna repair leaves them
# too. Those repairs then find room only in the gaps under four sites.
set counts [dict create]
set area 0.0
set number 0
foreach inst [$block getInsts] {
  if { ![string match decap_fill_* [$inst getName]] } {
    continue
  }
  set master [$inst getMaster]
  if { [$master getName] ni $::env(DECAP_CELLS) } {
    odb::dbInst_destroy $inst
    continue
  }
  if { ![$inst rename decap_$number] } {
    utl::error FLW 950 "Decap: instance decap_$number exists already."
  }
  $inst setPlacementStatus LOCKED
  incr number
  dict incr counts [$master getName]
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
if { $number == 0 } {
  utl::error FLW 951 "Decap: no free gap took a decap cell."
}

global_connect
check_placement -verbose

dict for {master count} $counts {
  puts "decap: $count $master"
}
puts [format "decap: %d cells, %.0f um2" $number $area]

# Hold the spare tie nets to the lowest layers for the detailed route too
if { [info exists ::env(TIE_ROUTING_TCL)] } {
  source $::env(TIE_ROUTING_TCL)
}
