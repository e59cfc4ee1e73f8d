# Reset branches of the top

source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# Drive the partitions' reset pins from a buffer of their own
# Hold repair delays a reset on its way to the top's own synchronizers. Where the same net also
# feeds the partitions, those delay cells can land on the shared trunk and spend the partitions'
# reset bound. A fixed buffer at the head of the partitions' branch keeps them apart.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if {![string match *_rst_n [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set partition_pins {}
  set other_loads 0
  foreach pin [$net getITerms] {
    if {[string match u_chan* [[$pin getInst] getName]]} {
      lappend partition_pins $pin
    } else {
      incr other_loads
    }
  }
  if {![llength $partition_pins] || !$other_loads} {
    continue
  }

  set name [$port getName]_partitions
  set buffer [odb::dbInst_create $block $branch_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  foreach pin $partition_pins {
    $pin disconnect
    $pin connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setDoNotTouch 1
  puts "top_resets: [$port getName] feeds [llength $partition_pins] partition pins through $name and $other_loads other loads directly"
}
