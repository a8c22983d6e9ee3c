# Antenna repair after global route

# Repair 30% below the ratio limits, since the detailed routes come out longer than the guides
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Write the guides again with the repaired nets
write_guides $::env(RESULTS_DIR)/route.guide
