# Hand-off Liberty model read back

set lib_file $::env(HANDOFF_LIB)
set name [file tail $lib_file]
set failures 0

proc verdict { item ok text } {
  global failures
  if { $ok } {
    puts "handoff check: PASS $item: $text"
  } else {
    puts "handoff check: FAIL $item: $text"
    incr failures
  }
}

proc bits { bus width } {
  set names {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Arcs that each pin must have: a list of {clock kind transitions}
# Kinds are setup, hold and out, each on the rising (r) or falling (f) clock edge;
# transitions are those of the data or output pin.
set required [dict create]
foreach port {A B C} {
  foreach pin [bits ${port}_DATA 13] {
    dict set required $pin [list \
      [list ${port}_CLK setup_r {rise fall}] [list ${port}_CLK setup_f {rise fall}] \
      [list ${port}_CLK hold_r {rise fall}] [list ${port}_CLK hold_f {rise fall}]]
  }
}
dict set required RING_DIN [list [list RING_CLK setup_r {rise fall}] [list RING_CLK hold_r {rise fall}]]
dict set required RING_DOUT [list [list RING_CLK out_r {rise fall}]]
foreach pin [bits OUT_DATA 16] {
  dict set required $pin [list [list CLK out_r {rise fall}] [list CLK out_f {rise fall}]]
}
dict set required OUT_CLK [list [list CLK out_r rise] [list CLK out_f fall]]
set clocks {CLK A_CLK B_CLK C_CLK RING_CLK}
foreach pin $clocks {
  dict set required $pin [list [list - tree_min {rise fall}] [list - tree_max {rise fall}]]
}

# Pins whose arcs may stand but need not: the resets' release against any clock
set optional [dict create RST_N $clocks RING_RST_N $clocks]
set quiet {TEST_MODE SCAN_EN BIST_MODE VDD VSS IOVDD IOVSS}

# Read the model
puts "handoff check: reading $lib_file"
sta::redirect_string_begin
set status [catch { read_liberty $lib_file } error]
set messages [sta::redirect_string_end]
if { $status } {
  append messages "$error\n"
}
set warnings [regexp -all -line {^(Warning|Error)} $messages]
verdict "$name read" [expr {$warnings == 0}] "$warnings warnings or errors"
if { $warnings } {
  puts [string trimright $messages]
}
set cells [get_lib_cells -quiet */tcc_chip]
if { [llength $cells] != 1 } {
  verdict "$name cell" 0 "[llength $cells] cells named tcc_chip"
  exit 1
}
set cell [lindex $cells 0]

# Collect the arcs as pin, clock, kind and transitions
set found [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set to [[$arc_set to] name]
  set from [$arc_set from]
  set clock [expr {$from eq "NULL" ? "-" : [$from name]}]
  set role [$arc_set role]
  set edges {}
  set transitions {}
  foreach arc [$arc_set timing_arcs] {
    lappend edges [$arc from_edge_name]
    lappend transitions [$arc to_edge_name]
  }
  set edge [expr {[lindex $edges 0] eq "rise" ? "r" : "f"}]
  switch -glob -- $role {
    setup { set kind setup_$edge }
    hold { set kind hold_$edge }
    "Reg Clk to Q" { set kind out_$edge }
    "min clock tree path" { set kind tree_min }
    "max clock tree path" { set kind tree_max }
    default { set kind [string map {" " _} $role] }
  }
  dict lappend found $to [list $clock $kind [lsort -unique -decreasing $transitions]]
}

# Compare each pin with its required arcs
set kinds {setup_r setup_f hold_r hold_f out_r out_f tree_min tree_max}
set pins {}
foreach port [get_lib_pins -of_objects $cell] {
  if { ![$port is_bus] } {
    lappend pins [$port name]
  }
}
set expected [concat [dict keys $required] [dict keys $optional] $quiet]
set missing_pins {}
foreach pin $expected {
  if { $pin ni $pins } {
    lappend missing_pins $pin
  }
}
set extra_pins {}
foreach pin $pins {
  if { $pin ni $expected } {
    lappend extra_pins $pin
  }
}
verdict "$name pins" [expr {[llength $missing_pins] == 0 && [llength $extra_pins] == 0}] \
  "[llength $pins] pins, missing {$missing_pins}, unexpected {$extra_pins}"

puts [format "handoff check: %-12s %-9s %7s %7s %6s %6s %5s %5s %8s %8s  %s" \
  pin clock setup_r setup_f hold_r hold_f out_r out_f tree_min tree_max verdict]
set missing_arcs 0
set extra_arcs 0
set pin_failures {}
foreach pin [lsort -dictionary $pins] {
  set arcs [expr {[dict exists $found $pin] ? [dict get $found $pin] : {}}]
  set wanted [expr {[dict exists $required $pin] ? [dict get $required $pin] : {}}]
  set problems {}
  foreach arc $wanted {
    if { [lsearch -exact $arcs $arc] < 0 } {
      lappend problems "missing [join $arc /]"
      incr missing_arcs
    }
  }
  foreach arc $arcs {
    lassign $arc clock kind
    set allowed [expr {[lsearch -exact $wanted $arc] >= 0}]
    if { [dict exists $optional $pin] && $clock in [dict get $optional $pin] && $kind eq "setup_r" } {
      set allowed 1
    }
    if { !$allowed } {
      lappend problems "unexpected [join $arc /]"
      incr extra_arcs
    }
  }
  if { $problems ne {} } {
    lappend pin_failures "$pin: [join $problems {, }]"
  }
  set row_clocks [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
  if { $row_clocks eq {} } {
    set row_clocks {-}
  }
  foreach clock $row_clocks {
    set counts {}
    foreach kind $kinds {
      set count 0
      foreach arc $arcs {
        if { [lindex $arc 0] eq $clock && [lindex $arc 1] eq $kind } {
          incr count
        }
      }
      lappend counts $count
    }
    puts [format "handoff check: %-12s %-9s %7s %7s %6s %6s %5s %5s %8s %8s  %s" \
      $pin $clock {*}$counts [expr {$problems eq {} ? "ok" : "FAIL"}]]
  }
}
foreach line $pin_failures {
  puts "handoff check: $line"
}
verdict "$name arcs" [expr {$missing_arcs == 0 && $extra_arcs == 0}] \
  "[llength [$cell timing_arc_sets]] arcs, $missing_arcs missing, $extra_arcs unexpected"

if { $failures } {
  puts "handoff check: FAIL $name, $failures items failed"
  exit 1
}
puts "handoff check: PASS $name"
