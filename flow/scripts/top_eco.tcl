# Closing ECO of the routed top, sourced by the final report's set-up on the filled database

set block [ord::get_db_block]

# Give the buffers on the partitions' store outputs the SLVT flavour
# The partitions' store addresses and write data reach the SRAMs through buffers that the
# repairs chose on estimated wires, and the first of them, beside the partition pin, stayed RVT
# or LVT. With the partition's core tree 9 ps later (route-14), four SRAM data inputs of
# channels 2 and 3 missed setup at SS by up to 7.5 ps (top-25). The swap keeps outline and pins,
# and hold buffers keep their flavour.
set store_swaps 0
set store_buffers 0
foreach inst [$block getInsts] {
  if {![string match u_chan* [$inst getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match es_* [[$iterm getMTerm] getName]] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {![$load isInputSignal] || ![regexp {^(BUF|HB)} $master]} {
        continue
      }
      incr store_buffers
      if {![string match hold* [$cell getName]] && [regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} {
        set target [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$target eq "NULL"} {
          error "top_eco: no master ${base}_ASAP7_75t_SL for [$cell getName]"
        }
        $cell swapMaster $target
        incr store_swaps
      }
      set out [$cell findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
if {!$store_buffers} {
  error "top_eco: no buffer found on the partitions' store outputs"
}
puts "top_eco: $store_swaps of $store_buffers buffers on the partitions' store outputs swapped to SLVT"
