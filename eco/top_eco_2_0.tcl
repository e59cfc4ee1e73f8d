# Closing ECO of the routed top, sourced by the final report's set-up on the filled database
#
# The partitions' reset branches start at fixed buffers (top_resets.tcl) that the repairs may
# not touch, so the flow leaves them at the RVT flavour in which they were made. The reset bound
# at the partitions' core_rst_n pins is the bound less the partition's core tree insertion
# (constraints/iwf.sdc), and on release 2.0's top it was the one end that sign-off found short:
# u_chan3/core_rst_n, 2.3 ps at SS in the functional mode (run top-23). The SLVT flavour of the
# same buffer has the same outline and pins, so the swap moves no cell and no wire, and takes
# about 20 ps off that branch at SS. Hold is not checked at the partitions' reset pins in any
# mode (constraints/iwf.sdc), so the faster branch costs no hold.

set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_rst_n_partitions $name]} {
    continue
  }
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
if {!$swapped} {
  error "top_eco: no reset branch buffer found"
}
puts "top_eco: $swapped reset branch buffers swapped"
