# SRAM clock pins on one net

# The kit's models time A_DOUT from A_CLK alone and give A_BIST_CLK input
# checks only. A_BIST_CLK is therefore put on A_CLK's leaf net, because
# any skew between the two pins would be credited to the BIST reads.
set sram_block [ord::get_db_block]
set sram_joined 0

# Remove a tree buffer left without loads, and the ones above it
proc remove_idle_buffers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![$driver isOutputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master] } {
      break
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input_net [$iterm getNet]
      }
    }
    puts "sram clock: removed $master [$inst getName], which was left without loads"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Find the BIST macros by master
set sram_macros {}
foreach inst [$sram_block getInsts] {
  if { [string match "RM_IHPSG13_*_bist" [[$inst getMaster] getName]] } {
    lappend sram_macros $inst
  }
}

# Join A_BIST_CLK to A_CLK on every macro
foreach inst $sram_macros {
  set inst_name [$inst getName]
  set clock_pin [$inst findITerm A_CLK]
  set bist_pin [$inst findITerm A_BIST_CLK]
  if { $clock_pin eq "NULL" || $bist_pin eq "NULL" } {
    error "sram clock: $inst_name has no A_CLK or A_BIST_CLK pin"
  }
  set clock_net [$clock_pin getNet]
  if { $clock_net eq "NULL" } {
    error "sram clock: A_CLK of $inst_name is unconnected"
  }
  set bist_net [$bist_pin getNet]
  if { $bist_net ne "NULL" && [$bist_net getId] == [$clock_net getId] } {
    puts "sram clock: $inst_name kept, A_CLK and A_BIST_CLK on [$clock_net getName]"
    continue
  }
  set bist_name [expr { $bist_net eq "NULL" ? "no net" : [$bist_net getName] }]
  $bist_pin disconnect
  $bist_pin connect $clock_net
  incr sram_joined
  puts "sram clock: $inst_name A_BIST_CLK moved from $bist_name to [$clock_net getName]"
  remove_idle_buffers $bist_net
}

if { [llength $sram_macros] == 0 } {
  error "sram clock: the design has no BIST SRAM macro"
}
puts "sram clock: [llength $sram_macros] SRAMs, $sram_joined A_BIST_CLK pins moved to A_CLK's net"
