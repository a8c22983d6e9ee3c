# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring just inside the pads, so that every supply pad faces it
# The two rings keep 5 um apart, as TopMetal2 lines over 5 um wide must (TM2.bR).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {25 25} -spacings {5 5} \
  -pad_offsets {10 10 10 10}

# Add rails and straps over the L
# TopMetal1 is blocked over the keep-out, so only the TopMetal2 straps cross it.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6 -spacing 34 -pitch 80 -offset 20 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10 -spacing 40 -pitch 100 -offset 20 \
  -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAM supply bars with Metal5
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "BLOCK" && [string match RM_IHPSG13_* [$master getName]] } {
      lappend sram_masters [$master getName]
    }
  }
}

define_pdn_grid -macro -name sram_grid -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4 -spacing 6 -pitch 20 -offset 6
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
