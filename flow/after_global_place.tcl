# After global placement

# Move the SRAM capture registers before the chains are stitched by location
set after_global_place_dir [file dirname [info script]]
source [file join $after_global_place_dir capture_place.tcl]
source [file join $after_global_place_dir scan_stitch.tcl]
