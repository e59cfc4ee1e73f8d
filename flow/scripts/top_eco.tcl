# Closing ECO of the routed top, sourced by the final report's set-up on the filled database
#
# The partitions' reset branches start at fixed buffers (top_resets.tcl) that the repairs may
# not touch, so the flow leaves them at the RVT flavour in which they were made, unless the
# routed top's branch step (top_reset_branch.tcl) has already given one an SLVT master. The reset bound
# at the partitions' core_rst_n pins is the bound less the partition's core tree insertion
# (constraints/iwf.sdc), and on release 2.0's top it was the one end that sign-off found short:
# u_chan3/core_rst_n, 2.3 ps at SS in the functional mode (run top-23). The SLVT flavour of the
# same buffer has the same outline and pins, so the swap moves no cell and no wire, and takes
# about 20 ps off that branch at SS. Hold is not checked at the partitions' reset pins in any
# mode (constraints/iwf.sdc), so the faster branch costs no hold.

set block [ord::get_db_block]
set swapped 0
set heads 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_rst_n_partitions $name]} {
    continue
  }
  incr heads
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} {
    if {[string match *_ASAP7_75t_SL $master]} {
      continue
    }
    error "top_eco: $name is a $master, which has no SLVT flavour to swap to"
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$target eq "NULL"} {
    error "top_eco: no master ${base}_ASAP7_75t_SL for $name"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $target
  $inst setDoNotTouch 1
  puts "top_eco: $name $master -> [$target getName]"
  incr swapped
}
if {!$heads} {
  error "top_eco: no reset branch buffer found"
}
puts "top_eco: $swapped of $heads reset branch buffers swapped"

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
