# Decap cells as the platform's fill, on a copy of the release 1.1 database

set step "decap trial"

read_db $::env(TRIAL_INPUT)
set block [ord::get_db_block]

# Fill the rows again with the platform's list, decap cells first
remove_fillers
filler_placement $::env(TRIAL_FILL_CELLS)
global_connect

# Count the cells that the fill placed
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "sg13g2_decap_*" $master] || [string match "sg13g2_fill_*" $master] } {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts "$step: $count $master"
}

write_db $::env(TRIAL_OUTPUT)
write_def [file rootname $::env(TRIAL_OUTPUT)].def
