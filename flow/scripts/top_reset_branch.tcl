# Reset branch heads of the routed top

# The partitions' reset branch starts at a fixed buffer (top_resets.tcl), which the repairs may
# not touch, so they drove the branch's long wire from a BUFx12f placed beside it. On the branch
# into u_chan3 that pair cost 48 ps at SS, and the reset bound at u_chan3/core_rst_n missed by
# 14.6 ps (top-25) once the partition's core tree came out 9 ps later. The fixed buffer now takes
# the master, place and output net of the buffer behind it that drives the longest wire, which is
# removed, and the nets around it are routed again.
read_db $::env(IWF_ODB)
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(IWF_TOP_LAYER) -clock M2-$::env(IWF_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(IWF_TOP_LAYER) 0.25

# Find each branch head and the buffer behind it that drives its longest wire
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    set box [[$pin getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
set merges {}
foreach head [$block getInsts] {
  if {![string match *_rst_n_partitions [$head getName]]} {
    continue
  }
  set branch [[$head findITerm Y] getNet]
  set next NULL
  set longest -1
  foreach pin [$branch getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set cell [$pin getInst]
    if {![regexp {^BUF} [[$cell getMaster] getName]] || [$cell isDoNotTouch]} {
      continue
    }
    set span [net_span [[$cell findITerm Y] getNet]]
    if {$span > $longest} {
      set longest $span
      set next $cell
    }
  }
  if {$next eq "NULL" || [llength [$branch getBTerms]]} {
    puts "top_reset_branch: [$head getName] drives no buffer that it can take over, left as it is"
    continue
  }
  lappend merges [list $head $next $branch]
}
if {![llength $merges]} {
  error "top_reset_branch: no branch head drives a buffer that it can take over"
}

# Merge each pair
# The head's other loads move onto the long net, which is then routed again with them.
global_route -start_incremental
foreach merge $merges {
  lassign $merge head next branch
  set input [[$head findITerm A] getNet]
  set output [[$next findITerm Y] getNet]
  set master [$next getMaster]
  set location [$next getLocation]
  set orient [$next getOrient]
  set name [$next getName]
  set from [[$head getMaster] getName]
  foreach net [list $input $branch $output] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set others {}
  foreach pin [$branch getITerms] {
    if {[$pin isInputSignal] && [$pin getInst] ne $next} {
      lappend others $pin
    }
  }
  odb::dbInst_destroy $next
  $head setDoNotTouch 0
  [$head findITerm Y] disconnect
  $head swapMaster $master
  $head setOrient $orient
  $head setLocation {*}$location
  $head setPlacementStatus FIRM
  [$head findITerm Y] connect $output
  foreach pin $others {
    $pin disconnect
    $pin connect $output
  }
  odb::dbNet_destroy $branch
  $head setDoNotTouch 1
  puts "top_reset_branch: [$head getName] $from -> [$master getName] in place of $name, driving [$output getName] and [llength $others] more loads"
}
global_route -end_incremental
detailed_route -output_drc $::env(IWF_DRC_REPORT) -bottom_routing_layer M2 \
  -top_routing_layer $::env(IWF_TOP_LAYER) -verbose 1
write_db $::env(IWF_ODB)
