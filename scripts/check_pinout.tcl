# Pinout table against a layout

set doc_file $::env(PINOUT_DOC)
set def_file $::env(PINOUT_DEF)

set failures 0

proc verdict { item problems text } {
  global failures
  if { [llength $problems] == 0 } {
    puts "pinout check: PASS $item: $text"
  } else {
    set count [llength $problems]
    puts "pinout check: FAIL $item: $count [expr {$count == 1 ? {pad differs} : {pads differ}}]:\
[lrange $problems 0 4]"
    incr failures
  }
}

proc stop { text } {
  puts "pinout check: FAIL $text"
  puts "PINOUT CHECK FAIL: the check could not run"
  exit 1
}

# Read the table between its markers
if { [catch { open $doc_file } channel] } {
  stop "cannot read $doc_file"
}
set lines [split [read $channel] "\n"]
close $channel

set inside 0
set seen_end 0
set rules 0
array set table {}
set table_names {}
foreach line $lines {
  if { [string match ".. pinout table:*" $line] } {
    set inside 1
    continue
  }
  if { !$inside } {
    continue
  }
  if { [string match ".. end of the pinout table*" $line] } {
    set seen_end 1
    break
  }
  if { [string trim $line] eq "" } {
    continue
  }
  if { [regexp {^=[= ]*$} $line] } {
    incr rules
    continue
  }
  if { $rules != 2 } {
    continue
  }
  set fields [regexp -all -inline {\S+} [string map {`` {}} $line]]
  if { [llength $fields] != 7 } {
    stop "unparsed table line in $doc_file: $line"
  }
  lassign $fields side order name port cell x y
  if { ![string is integer -strict $order] || ![string is double -strict $x] || ![string is double -strict $y] } {
    stop "unparsed table line in $doc_file: $line"
  }
  if { [info exists table($name)] } {
    stop "$name stands twice in the table"
  }
  set table($name) [list $side $order $port $cell $x $y]
  lappend table_names $name
}
if { !$inside || !$seen_end || $rules != 3 } {
  stop "no complete pinout table in $doc_file (start and end markers, three rule lines)"
}
puts "pinout check: [llength $table_names] pads in the table of $doc_file"

# Read the layout
foreach lef [split [string trim $::env(PINOUT_LEFS)]] {
  if { $lef ne "" } {
    read_lef $lef
  }
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Find each pad's side, its port and its bond pad's offset along the side
set pads {}
set bond_problems {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![string match "sg13g2_IOPad*" $cell] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list [list West [expr {$centre_x - $die_x0}]] [list East [expr {$die_x1 - $centre_x}]] \
    [list South [expr {$centre_y - $die_y0}]] [list North [expr {$die_y1 - $centre_y}]]]
  set side [lindex [lsort -real -index 1 $distances] 0 0]
  set along [expr {$side in {West East} ? $centre_y : $centre_x}]

  set bond [$block findInst IO_BOND_$name]
  set port ?
  if { $bond eq "NULL" } {
    lappend bond_problems "$name has no bond pad"
  } else {
    set iterm [$bond findITerm pad]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      lappend bond_problems "IO_BOND_$name is on no net"
    } else {
      set net [$iterm getNet]
      set port [$net getName]
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
    }
    set bond_box [$bond getBBox]
    set bond_along [expr {$side in {West East} ? ([$bond_box yMin] + [$bond_box yMax]) / 2.0 \
      : ([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
    if { $bond_along != $along } {
      lappend bond_problems "IO_BOND_$name off its pad by [ord::dbu_to_microns [expr {round($bond_along - $along)}]] um"
    }
  }
  lappend pads [list $side $along $name $port $cell [ord::dbu_to_microns [expr {round($centre_x)}]] \
    [ord::dbu_to_microns [expr {round($centre_y)}]]]
}
puts "pinout check: [llength $pads] pads in $def_file"

# Number the pads along each side
array set layout {}
foreach side {West North East South} {
  set order 0
  foreach pad [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad side along name port cell x y
    set layout($name) [list $side [incr order] $port $cell $x $y]
  }
}

# Compare pad by pad
set missing {}
foreach name $table_names {
  if { ![info exists layout($name)] } {
    lappend missing "$name not in the layout"
  }
}
foreach name [lsort [array names layout]] {
  if { ![info exists table($name)] } {
    lappend missing "$name not in the table"
  }
}
verdict pads $missing "the same [llength $table_names] pads in the table and the layout"

foreach {item index text} {
  sides 0 "every pad on the side that the table gives"
  order 1 "every pad at its place along the side"
  ports 2 "every pad on the port or supply net that the table gives"
  cells 3 "every pad of the cell that the table gives"
} {
  set problems {}
  foreach name $table_names {
    if { [info exists layout($name)] } {
      set expected [lindex $table($name) $index]
      set found [lindex $layout($name) $index]
      if { $expected ne $found } {
        lappend problems "$name $expected in the table, $found in the layout"
      }
    }
  }
  verdict $item $problems $text
}

set problems {}
foreach name $table_names {
  if { [info exists layout($name)] } {
    lassign $table($name) - - - - table_x table_y
    lassign $layout($name) - - - - x y
    if { abs($table_x - $x) > 0.0005 || abs($table_y - $y) > 0.0005 } {
      lappend problems "$name at ($table_x, $table_y) in the table, ($x, $y) in the layout"
    }
  }
}
verdict centres $problems "every pad's centre as in the table"

verdict bond_pads $bond_problems "each pad has its bond pad centred on it along the side"

if { $failures } {
  puts "PINOUT CHECK FAIL: $failures items"
  exit 1
}
puts "PINOUT CHECK PASS"
