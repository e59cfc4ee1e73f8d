# Top with its partitions, for flat timing

# Partition crossings
# Timed flat, the partitions' own crossings between their line clock and core_clk appear under
# the top's clock names. They get the bound and the hold exception of the partition's
# functional mode, one line clock a partition.
if {$::env(IWF_MODE) eq "func"} {
  foreach clock {line0_clk line1_clk line2_clk line3_clk} {
    set_max_delay 678 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
    set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
  }
}
