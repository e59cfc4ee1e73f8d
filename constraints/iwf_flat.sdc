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

# Shift
# With scan_en high every scan register captures its scan input, and a register off the chains
# feeds no chain, so no data pin that a register of another clock drives is captured in shift.
# Flat, the line clocks reach the partitions about 200 ps before core_clk, so such data pins
# would read as hold misses that the shift never samples. Hold stays on the scan inputs, the
# lockup latches and every path within one clock.
if {$::env(IWF_MODE) eq "shift"} {
  proc flat_data_pins {clock} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -cells -clock [get_clocks $clock]]] {
      if {[get_property $pin direction] eq "input" && [get_property [get_property $pin liberty_port] name] eq "D"} {
        lappend pins $pin
      }
    }
    return $pins
  }
  set core_data [flat_data_pins core_clk]
  foreach clock {line0_clk line1_clk line2_clk line3_clk} {
    set_false_path -hold -from [get_clocks $clock] -to $core_data
    set_false_path -hold -from [get_clocks core_clk] -to [flat_data_pins $clock]
  }
}
