# Crossings between asynchronous clocks

# Every crossing passes a two-flop synchroniser, a Gray pointer or a held word behind a
# synchronised toggle. Each path must settle within one core cycle, inside the two cycles
# that the synchroniser takes.
set crossing_bound 8.0

foreach port {A_CLK B_CLK C_CLK} {
  # Port to core: Gray write pointer and FIFO words, bounded in place of the period
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $port] -to [get_clocks CLK]
  # Port to core: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks $port] -to [get_clocks CLK]
  # Core to port: soft reset into the write-side reset synchroniser, bounded likewise
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks $port]
  # Core to port: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks CLK] -to [get_clocks $port]
}

# Ring to core: request toggle and held request fields of the bridge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks RING_CLK] -to [get_clocks CLK]
# Ring to core: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks RING_CLK] -to [get_clocks CLK]

# Core to ring: acknowledge toggle, held reply and the core half's ready flag
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks RING_CLK]
# Core to ring: no hold relation between unrelated clocks
set_false_path -hold -from [get_clocks CLK] -to [get_clocks RING_CLK]

# Scan links between clocks that no functional path joins
# The chains join registers of every clock, and the kit's scan flops check
# their scan inputs whatever SCAN_EN is. These links are bounded as crossings,
# so that no pair of unrelated clocks is left without a bound.
set scan_only_clocks {A_CLK B_CLK C_CLK RING_CLK OUT_CLK}
foreach launch $scan_only_clocks {
  foreach capture $scan_only_clocks {
    if { $launch ne $capture } {
      # Scan link: bounded in place of the period
      set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      # Scan link: no hold relation between unrelated clocks
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
