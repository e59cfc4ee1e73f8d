# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_PORT_FIRST)
set longest_allowed 1000
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}
set flop_count 0
dict for {root insts} $domains {
  puts "scan_stitch: domain $root, [llength $insts] flops"
  incr flop_count [llength $insts]
}

# Order each domain along a snake of narrow strips
# A strip height near sqrt(2 A / N) keeps the total scan wire near its least.
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
set snakes {}
dict for {root insts} $domains {
  set strip [expr {max(1, int(sqrt(2.0 * $die_area / [llength $insts])))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$die yMin]) / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst $root]
  }
  set snake {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend snake [lrange $entry 2 3]
  }
  dict set snakes $root $snake
}

# Give each large domain chains of its own
# A domain with less than half a chain of flops joins the largest one behind a lockup latch.
# The small ones follow in the order of their clock names, which the constraints of the
# shift-only crossings rely on.
set by_size [lsort -integer -decreasing -index 1 [lmap root [lsort [dict keys $domains]] {
  list $root [llength [dict get $domains $root]]
}]]
set chain_length [expr {double($flop_count) / $chain_count}]
set groups {}
set small {}
foreach entry $by_size {
  lassign $entry root size
  if {[llength $groups] == 0 || $size >= $chain_length / 2} {
    lappend groups [dict get $snakes $root]
  } else {
    lappend small $root
  }
}
foreach root [lsort $small] {
  lset groups 0 [concat [lindex $groups 0] [dict get $snakes $root]]
}

# Move the few flops of a domain beyond its whole chains to the largest group
# Less than half a chain over, they would take a chain of their own that the ports do not have.
# They follow the largest group's flops behind a lockup latch.
for {set index 1} {$index < [llength $groups]} {incr index} {
  set group [lindex $groups $index]
  set whole [expr {[llength $group] / $longest_allowed}]
  set excess [expr {[llength $group] - $whole * $longest_allowed}]
  if {$whole >= 1 && $excess > 0 && $excess < $longest_allowed / 2} {
    lset groups 0 [concat [lindex $groups 0] [lrange $group end-[expr {$excess - 1}] end]]
    lset groups $index [lrange $group 0 end-$excess]
    puts "scan_stitch: $excess flops of group $index join the largest group"
  }
}

# Give every group enough chains to stay under the longest allowed, then hand out the rest
# one at a time to the group with the longest chains
set shares [lmap group $groups { expr {int(ceil(double([llength $group]) / $longest_allowed))} }]
if {[tcl::mathop::+ {*}$shares] > $chain_count} {
  error "scan_stitch: $flop_count flops need more than $chain_count chains of $longest_allowed"
}
while {[tcl::mathop::+ {*}$shares] < $chain_count} {
  set longest 0
  set pick 0
  foreach group $groups share $shares index [lsearch -all $shares *] {
    set length [expr {double([llength $group]) / $share}]
    if {$length > $longest} {
      set longest $length
      set pick $index
    }
  }
  lset shares $pick [expr {[lindex $shares $pick] + 1}]
}

# Cut each group into chains of equal length
set chains {}
foreach group $groups share $shares {
  set size [llength $group]
  for {set part 0} {$part < $share} {incr part} {
    set members [lrange $group [expr {$part * $size / $share}] [expr {($part + 1) * $size / $share - 1}]]
    if {[llength $members] > $longest_allowed} {
      error "scan_stitch: a chain holds [llength $members] flops, over $longest_allowed"
    }

    # End no chain on the first stage of a synchronizer
    # The database keeps a backslash before each bracket of a register's name.
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      if {![regexp {(^|\.)meta(\\?\[|\$|$)} [[lindex $members $last 0] getName]]} {
        break
      }
    }
    if {$last != [llength $members] - 1} {
      set moved [lindex $members $last]
      set members [lreplace $members $last $last]
      lappend members $moved
    }
    lappend chains $members
  }
}

# Wire each chain from its scan input to its scan output
set lockups 0
set chain 0
foreach members $chains {
  set port [expr {$first_port + $chain}]
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set out_term [$block findBTerm "scan_out\[$port\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan_stitch: no scan port $port"
  }
  set source_net [$in_term getNet]
  set source_root ""
  set source_inst ""
  foreach entry $members {
    lassign $entry inst root

    # Hold the previous flop's data with a lockup latch where the domain changes
    if {$source_root ne "" && $root ne $source_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$source_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$source_inst getLocation]
      $latch setPlacementStatus PLACED
      set source_net $latch_net
      incr lockups
    }

    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $source_net

    set source_net [[$inst findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $source_net
    }
    set source_root $root
    set source_inst $inst
  }

  # Free the scan output from its tie and drive it through a buffer
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$source_inst getLocation]
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain from scan_in\[$port\] to scan_out\[$port\], [llength $members] flops"
  incr chain
}

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_out [$inst findITerm L]
  if {$tie_out eq "NULL"} {
    set tie_out [$inst findITerm H]
  }
  set net [$tie_out getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# Tie the supplies of the lockup latches and scan-out buffers made above
global_connect

puts "scan_stitch: $flop_count flops in $chain_count chains, $lockups lockup latches"
