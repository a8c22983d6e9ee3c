# Extraction for the timing repair after routing

foreach lef [split [string trim $::env(ECO_LEFS)]] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# Extract once with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write one file a corner
# The rules are nominal only. The slow corner takes their capacitance times
# 1.12 and the fast corner times 0.88, as the sign-off corners do, so that the
# repair sees the scan outputs and the short input paths as sign-off reads them.
# Each adjust_rc scales the extracted values anew, not the last result.
set scales [dict create slow 1.12 fast 0.88]
foreach corner $::env(ECO_CORNERS) {
  set scale [dict get $scales $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(ECO_SPEF_PREFIX)_$corner.spef
  puts "eco extract: $corner corner, capacitance times $scale, [file tail $::env(ECO_SPEF_PREFIX)_$corner.spef]"
}
