# Hand-off views at one corner

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

proc read_lines { file } {
  set channel [open $file]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel
  return $lines
}

proc brace_balance { line } {
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

# Find the first and last line of each pin group in a written model
proc pin_groups { lines } {
  set groups [dict create]
  set name ""
  set index 0
  foreach line $lines {
    if { $name eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> found] } {
      set name $found
      set first $index
      set depth 0
    }
    if { $name ne "" } {
      incr depth [brace_balance $line]
      if { $depth == 0 } {
        dict set groups $name [list $first $index]
        set name ""
      }
    }
    incr index
  }
  return $groups
}

# Keep only the transition that each edge of CLK gives the forwarded clock
# The model fills the transition that an edge never gives with a zero arrival, which
# made OUT_CLK fall 1.1 ns after a rising edge of CLK and rise before a falling one.
proc keep_own_transition { lines } {
  set kept {}
  set type ""
  set skip 0
  foreach line $lines {
    if { $skip > 0 } {
      incr skip [brace_balance $line]
      continue
    }
    regexp {timing_type : (\w+);} $line -> type
    if { ($type eq "rising_edge" && [regexp {^\s*(cell_fall|fall_transition)\(} $line])
         || ($type eq "falling_edge" && [regexp {^\s*(cell_rise|rise_transition)\(} $line]) } {
      set skip [brace_balance $line]
      continue
    }
    lappend kept $line
  }
  return $kept
}

# Read the final layout at this corner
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

# Write the corner-free views once
if { $::env(VIEW_FIRST) } {
  write_abstract_lef -bloat_occupied_layers $out/tcc_chip.lef
  puts "views: wrote $out/tcc_chip.lef"
  write_verilog $out/tcc_chip.v
  puts "views: wrote $out/tcc_chip.v"
}

# Leave the scan inputs out of the model
# SCAN_EN is held at 0 here, but the kit's scan flops check SCD against their clock whatever
# SCE is. The first register of each chain would otherwise give its scan input a setup and hold
# against that register's clock (A_DATA[12] against C_CLK, for one).
set_false_path -to [get_pins */SCD]

# Write the model of the functional constraints
# With several corners loaded, a view takes the slow corner's delays at the fast one, so each
# corner is written in a session of its own.
set model $out/tcc_chip_$corner.lib
write_timing_model -library_name tcc_chip_$corner $model.func
puts "views: wrote the functional model of the $corner corner"

# Source OUT_CLK at the CLK pin too
# The model relates an output only to a clock that is defined on an input pin, and OUT_CLK is
# defined on the divider's gate. Defined on CLK as well, and stopped at its pad, OUT_CLK keeps
# its latency through the divider and its paths are written against CLK. The forwarded copy
# on the OUT_CLK pin would relate that pin to itself, so it is removed.
sta::redirect_string_begin
report_clock_properties OUT_CLK
set before [sta::redirect_string_end]
set divider [get_property [get_clocks OUT_CLK] sources]
delete_generated_clock [get_clocks OUT_CLK_PORT]
create_generated_clock -name OUT_CLK -add -master_clock [get_clocks CLK] -source [get_ports CLK] \
  -edges {1 4 7} [concat $divider [get_ports CLK]]
set_propagated_clock [get_clocks OUT_CLK]
set_sense -type clock -stop_propagation -clocks [get_clocks OUT_CLK] [get_pins u_pad_clk/p2c]
sta::redirect_string_begin
report_clock_properties OUT_CLK
set after [sta::redirect_string_end]
if { $before ne $after } {
  puts "views: OUT_CLK changed when it was defined on CLK:\n$before$after"
  exit 1
}
write_timing_model -library_name tcc_chip_${corner}_link $model.link
puts "views: wrote the output link's model of the $corner corner"

# Take OUT_CLK and OUT_DATA from the output link's model
# Two clocks on CLK leave out its clock tree arcs, so the rest comes from the functional model.
set base [read_lines $model.func]
set link [read_lines $model.link]
set base_header [lrange $base 1 [lsearch -regexp $base {^\s*cell\s*\(}]]
set link_header [lrange $link 1 [lsearch -regexp $link {^\s*cell\s*\(}]]
if { $base_header ne $link_header } {
  puts "views: the two models of the $corner corner differ in their templates"
  exit 1
}
set base_groups [pin_groups $base]
set link_groups [pin_groups $link]
set swaps {}
dict for {name range} $link_groups {
  if { $name eq "OUT_CLK" || [string match {OUT_DATA\[*\]} $name] } {
    if { ![dict exists $base_groups $name] } {
      puts "views: the functional model of the $corner corner has no pin $name"
      exit 1
    }
    set group [lrange $link {*}$range]
    if { $name eq "OUT_CLK" } {
      set group [keep_own_transition $group]
    }
    lappend swaps [list {*}[dict get $base_groups $name] $group]
  }
}
foreach swap [lsort -integer -decreasing -index 0 $swaps] {
  lassign $swap first last group
  set base [lreplace $base $first $last {*}$group]
}
set channel [open $model w]
puts $channel [join $base "\n"]
close $channel
file delete $model.func $model.link
puts "views: wrote $model with OUT_CLK and [expr {[llength $swaps] - 1}] OUT_DATA pins against CLK"
