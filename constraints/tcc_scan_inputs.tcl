# Scan inputs in the functional modes

# SCAN_EN is held at 0, so no flop takes its scan input, but the cells' setup
# and hold checks on SCD are not conditional. The chains link registers of
# different clocks, so these checks would time crossings that this mode does
# not have. The equivalence check of the placed and final netlists against the
# RTL, with SCAN_EN at 0, shows that SCD then reaches no register.
set_false_path -to [get_pins */SCD]
