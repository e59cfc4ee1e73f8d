# Floorplan and scan check

# Inputs
set level $::env(IWF_LEVEL)
set def_file $::env(IWF_DEF)
set config_file $::env(IWF_CONFIG)
set extra_lefs [expr {[info exists ::env(IWF_EXTRA_LEFS)] ? $::env(IWF_EXTRA_LEFS) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

foreach file [concat $def_file $config_file $extra_lefs] {
  if {![file readable $file]} {
    result inputs 0 "cannot read $file"
    finish
  }
}

# Read the flow's settings
set settings {}
set text [read [open $config_file]]
foreach line [split $text \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER SCAN_CHAINS SCAN_PORT_FIRST} {
  if {![dict exists $settings $name]} {
    result settings 0 "$name missing from $config_file"
    finish
  }
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  result inputs 0 "cannot read $def_file: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Find an instance by its hierarchical path, which synthesis flattens with dots
proc find_inst {path} {
  set inst [[ord::get_db_block] findInst [string map {/ .} $path]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $path]
  }
  return $inst
}

# Rules of each level
# Edges of the ports, by regular expression, in the order they are tried.
if {$level eq "iwf_chan"} {
  set pin_rules {
    ^line_ south ^scan_ south
    ^es_ north ^ps_ north ^osu_ north ^ref_time north ^core_ north ^node_ north
  }
  set utilization_range {0.50 0.75}
  set top_layer M6
  set supply_layer M6
} elseif {$level eq "iwf"} {
  set pin_rules {
    ^line south {^scan_(en|mode)$} north {^scan_(in|out)\[(9[6-9]|10[0-7])\]$} north ^scan_ south
    ^osu_ north ^xc_in_ west ^xc_clk$ west ^xc_out_ east
    ^ring_ north ^core_ north ^ref_ north
  }
  set utilization_range {0.10 0.75}
  set top_layer M7
  set supply_layer M9
} else {
  result settings 0 "unknown level $level"
  finish
}

# Outline
set die [$block getDieArea]
lassign [dict get $settings DIE_AREA] x0 y0 x1 y1
set matches [expr {abs([um [$die xMin]] - $x0) < 0.002 && abs([um [$die yMin]] - $y0) < 0.002 &&
                   abs([um [$die xMax]] - $x1) < 0.002 && abs([um [$die yMax]] - $y1) < 0.002}]
result outline $matches "die [um [$die dx]] x [um [$die dy]] um, DIE_AREA $x0 $y0 $x1 $y1"

# Utilization of the free core: standard cells over rows not taken by macros
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
lassign $utilization_range low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 of rows (%.0f um2 of cells), allowed %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $row_area $cell_area [expr {100 * $low}] [expr {100 * $high}]]

# Centre column of the top: cells over the rows between macro groups 1 and 2, above the partitions
if {$level eq "iwf"} {
  set west_edge ""
  set east_edge ""
  set strip_floor ""
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {^u_(es|ps)_1_} $name]} {
      set x [um [$box xMax]]
      if {$west_edge eq "" || $x > $west_edge} { set west_edge $x }
    } elseif {[regexp {^u_(es|ps)_2_} $name]} {
      set x [um [$box xMin]]
      if {$east_edge eq "" || $x < $east_edge} { set east_edge $x }
    } elseif {[[$inst getMaster] getName] eq "iwf_chan"} {
      set y [um [$box yMax]]
      if {$strip_floor eq "" || $y > $strip_floor} { set strip_floor $y }
    }
  }
  if {$west_edge eq "" || $east_edge eq "" || $strip_floor eq "" || $east_edge <= $west_edge} {
    result centre_column 0 "macro groups 1 and 2 or the partitions not found"
  } else {
    set column_rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set rx0 [expr {max([um [$box xMin]], $west_edge)}]
      set rx1 [expr {min([um [$box xMax]], $east_edge)}]
      if {[um [$box yMin]] >= $strip_floor && $rx1 > $rx0} {
        set column_rows [expr {$column_rows + ($rx1 - $rx0) * [um [$box dy]]}]
      }
    }
    set column_cells 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      if {$cx > $west_edge && $cx < $east_edge && $cy > $strip_floor} {
        set master [$inst getMaster]
        set column_cells [expr {$column_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set column_use [expr {$column_rows > 0 ? $column_cells / $column_rows : 1.0}]
    result centre_column [expr {$column_use <= 0.70}] \
      [format "%.1f%% of %.0f um2 of rows between x = %.1f and %.1f um (%.0f um2 of cells), allowed 70%%" \
        [expr {100 * $column_use}] $column_rows $west_edge $east_edge $column_cells]
  }
}

# Keep-outs: no cell within the halo of a macro or on a placement blockage
set halo 0.0
if {[dict exists $settings MACRO_PLACE_HALO]} {
  set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] \
    [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set intruders {}
foreach inst $cells {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$cx > $kx0 && $cx < $kx1 && $cy > $ky0 && $cy < $ky1} {
      lappend intruders "[$inst getName] in $name"
      break
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] \
  "[llength $keepouts] keep-outs at a halo of $halo um, [llength $intruders] cells inside [lrange $intruders 0 4]"

# Legal macros: inside the die, on the manufacturing grid, overlapping no other macro
set grid_dbu [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {[$box xMin] % $grid_dbu != 0 || [$box yMin] % $grid_dbu != 0} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
result macro_legality [expr {[llength $illegal] == 0}] \
  "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# Supplies: every supply pin of every cell and macro is on a supply net
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {$supply_pins > 0 && [llength $loose] == 0}] \
  "$supply_pins supply pins, [llength $loose] not on a supply net [lrange $loose 0 4]"

# Pin sides
set tolerance 0.5
set wrong {}
set unplaced {}
set counted 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $pin_rules {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    lappend wrong "$name (no rule)"
    continue
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set sides {}
  if {abs([um [$box yMax]] - [um [$die yMax]]) < $tolerance} { lappend sides north }
  if {abs([um [$box yMin]] - [um [$die yMin]]) < $tolerance} { lappend sides south }
  if {abs([um [$box xMin]] - [um [$die xMin]]) < $tolerance} { lappend sides west }
  if {abs([um [$box xMax]] - [um [$die xMax]]) < $tolerance} { lappend sides east }
  if {$expected ni $sides} {
    lappend wrong "$name on [join $sides /] not $expected"
  }
  incr counted
}
result pin_sides [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] \
  "$counted pins, [llength $wrong] on the wrong side [lrange $wrong 0 4], [llength $unplaced] unplaced [lrange $unplaced 0 4]"

# Macro placement and orientation
if {$level eq "iwf"} {
  set problems {}
  set chan_boxes {}
  for {set channel 0} {$channel < 4} {incr channel} {
    set chan [find_inst u_chan$channel]
    if {$chan eq "NULL"} {
      lappend problems "no u_chan$channel"
      continue
    }
    if {[$chan getOrient] ne "R0"} {
      lappend problems "u_chan$channel is [$chan getOrient]"
    }
    lappend chan_boxes [$chan getBBox]

    # Bank pairs face each other across their pin channel
    foreach {left right} {0 1 2 3} {
      set left_inst [find_inst u_es_${channel}_$left/u_ram]
      set right_inst [find_inst u_es_${channel}_$right/u_ram]
      if {$left_inst eq "NULL" || $right_inst eq "NULL"} {
        lappend problems "bank pair $left $right of channel $channel missing"
        continue
      }
      if {[$left_inst getOrient] ne "MY" || [$right_inst getOrient] ne "R0"} {
        lappend problems "u_es_${channel}_$left [$left_inst getOrient] and u_es_${channel}_$right [$right_inst getOrient], not MY and R0"
      }
      set gap [expr {[um [[$right_inst getBBox] xMin]] - [um [[$left_inst getBBox] xMax]]}]
      if {abs($gap - 12.0) > 0.1} {
        lappend problems "pin channel of u_es_${channel}_$left and _$right is $gap um"
      }
    }
    for {set column 0} {$column < 2} {incr column} {
      set inst [find_inst u_ps_${channel}_$column/u_ram]
      if {$inst eq "NULL"} {
        lappend problems "no u_ps_${channel}_$column"
      } elseif {[$inst getOrient] ne "MY"} {
        lappend problems "u_ps_${channel}_$column is [$inst getOrient]"
      }
    }
  }

  # Plain channels between partitions
  for {set index 1} {$index < [llength $chan_boxes]} {incr index} {
    set gap [expr {[um [[lindex $chan_boxes $index] xMin]] - [um [[lindex $chan_boxes [expr {$index - 1}]] xMax]]}]
    if {$gap > 12.0 || $gap < 0} {
      lappend problems "channel $index is $gap um wide"
    }
  }
  result macros [expr {[llength $problems] == 0}] \
    "[llength $macros] macros, [llength $problems] problems [lrange $problems 0 4]"
} else {
  result macros [expr {[llength $macros] == 0}] "[llength $macros] macros in the partition"
}

# Routing layers and supply pins
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set problems {}
if {$max_layer ne $top_layer} {
  lappend problems "MAX_ROUTING_LAYER is $max_layer, not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$term getName] on [$layer getName]"
      }
    }
  }
}
if {![dict exists $supply_layers $supply_layer]} {
  lappend problems "no supply pin on $supply_layer ([dict keys $supply_layers])"
}
result layers [expr {[llength $problems] == 0}] \
  "signals up to $max_layer, supply pins on [dict keys $supply_layers], problems [lrange $problems 0 4]"

# Scan chains
# Follow each chain from its scan input through scan pins, buffers, inverters and lockup latches.
# Repair may put inverter pairs on a scan net, and an odd number only inverts the shifted data.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# The next scan element reached from a net, through buffers and inverters only
proc next_scan {net} {
  set queue [list $net]
  set found {}
  for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

set chain_count [dict get $settings SCAN_CHAINS]
set first_port [dict get $settings SCAN_PORT_FIRST]
set problems {}
set seen {}
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set in_term [$block findBTerm "scan_in\[$port\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    lappend problems "no scan_in\[$port\]"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set domain ""
  set pending_lockup 0
  set last ""
  set ended ""
  while {$length < 5000} {
    set next [next_scan $net]
    if {[llength $next] != 1} {
      set names [lmap item $next { lassign $item kind object; expr {$kind eq "port" ? $object : [$object getName]} }]
      lappend problems "chain $chain forks or stops after $length flops at {$names}"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {$kind eq "lockup"} {
      incr lockups
      set pending_lockup 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set root [clock_root [$object findITerm CLK]]
    if {$domain ne "" && $root ne $domain && !$pending_lockup} {
      lappend problems "chain $chain crosses from $domain to $root without a lockup at [$object getName]"
    }
    if {[dict exists $seen [$object getName]]} {
      lappend problems "[$object getName] on two chains"
      break
    }
    dict set seen [$object getName] $chain
    set domain $root
    set pending_lockup 0
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$ended ne "scan_out\[$port\]"} {
    lappend problems "chain $chain ends at '$ended', not scan_out\[$port\]"
  }
  if {$length > 1000} {
    lappend problems "chain $chain holds $length flops"
  }
  if {$last ne "" && [regexp {(^|\.)meta(\\?\[|\$|$)} [$last getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      lappend problems "[$inst getName] on no chain"
    }
  }
}
set plain_flops 0
foreach inst $cells {
  if {[regexp {^DFFH} [[$inst getMaster] getName]]} {
    lappend problems "[$inst getName] is no scan flop"
  }
}
result scan [expr {[llength $problems] == 0}] \
  "$chain_count chains of [lsort -integer -unique $lengths] flops, $scan_flops scan flops, $lockups lockup latches, [llength $problems] problems [lrange $problems 0 4]"

finish
