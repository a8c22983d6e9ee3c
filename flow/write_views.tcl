# Hand-off views at one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lef [split [string trim $::env(VIEW_LEFS)]] {
  read_lef $lef
}
foreach lib [split [string trim $::env(VIEW_LIBS)]] {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the timing model of this corner alone
# With several corners loaded, a view takes the slow corner's delays at the
# fast one, so each corner is written in a session of its own.
write_timing_model -library_name tcc_chip_$corner $out/tcc_chip_$corner.lib
puts "views: wrote $out/tcc_chip_$corner.lib"

# Write the corner-free views once
if { $::env(VIEW_FIRST) } {
  write_abstract_lef -bloat_occupied_layers $out/tcc_chip.lef
  puts "views: wrote $out/tcc_chip.lef"
  write_verilog $out/tcc_chip.v
  puts "views: wrote $out/tcc_chip.v"
}
