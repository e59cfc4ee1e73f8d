# ECO 1 on the routed partition

# The patch netlist (lof_count_patch) is stitched into the routed database of release 1.0.
# Start cells stay where they are and keep their wires, except the nets whose pins change.
set platform $::env(FLOW_HOME)/platforms/asap7
set top_layer M6
set prefix eco1_

# Read both corners and the routed database
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
}
read_db $::env(IWF_START_ODB)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/iwf_chan.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_count [llength [$block getInsts]]

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Find the copy of a signal nearest to a point
# Repair and the tree builder have copied many signals through buffers and inverter pairs.
# Each copy with the signal's own polarity is a candidate, and the one whose driver stands
# nearest the point is taken. For a reset port the copy is taken by its arrival at the slow
# corner with the wire to the point added, since the resets are bounded from the pin.
proc nearest_copy {net x y {timed 0}} {
  set best $net
  set best_distance 1e18
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set center [net_driver_center $current]
    set driver [net_driver_pin $current]
    if {!$inverted && $center ne "" && (!$timed || $driver ne "")} {
      lassign $center cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$timed} {
        set distance [expr {[get_property $driver arrival_max_rise] + $::wire_ps * $distance / $::dbu}]
      }
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|HB)} $name]} {
        set flip 0
      } elseif {[regexp {^INV} $name]} {
        set flip 1
      } else {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return $best
}

# Read the patch netlist
set patch_file [open $::env(IWF_PATCH_NETLIST)]
set patch_text [read $patch_file]
close $patch_file
if {[regexp {\massign\M} $patch_text]} {
  error "eco: the patch netlist holds an assign, which this script does not take"
}
set patch_cells {}
set cell ""
foreach line [split $patch_text "\n"] {
  if {[regexp {^  ([A-Za-z0-9_]+) (\\\S+|[A-Za-z0-9_$]+)\s+\($} $line -> master name]} {
    set cell [list $master [string trimleft $name \\] {}]
  } elseif {$cell ne "" && [regexp {^    \.([A-Za-z0-9_]+)\(([^)]*)\),?$} $line -> pin net]} {
    lset cell 2 [concat [lindex $cell 2] [list $pin [string trim $net]]]
  } elseif {$cell ne "" && $line eq "  );"} {
    lappend patch_cells $cell
    set cell ""
  } elseif {$cell ne ""} {
    error "eco: patch line not understood: $line"
  }
}
puts "eco: patch netlist holds [llength $patch_cells] cells"

# Name the new registers as the synthesis of the patched RTL does
# Register names carry the synthesis' cell kind, which the patch alone may choose otherwise.
set reference_file [open $::env(IWF_REFERENCE_NETLIST)]
set reference_text [read $reference_file]
close $reference_file
set register_names [dict create]
foreach {whole base kind} [regexp -all -inline {\\u_line\.u_config\.([a-z_]+(?:\[[0-9]+\])?)(\$_[A-Z0-9_]+)} $reference_text] {
  dict set register_names $base $kind
}

# Registers of the frozen netlist that the patch reads or takes over
set config u_line.u_config
set sources [dict create \
  scan_mode [$block findNet scan_mode] \
  line_rst_n [$block findNet line_rst_n] \
  core_rst_n [$block findNet core_rst_n] \
  line_stage_n [[[find_inst {u_line_reset.stage[1]$_DFF_PN0_}] findITerm QN] getNet] \
  cfg_stage_n [[[find_inst {u_core_reset_line.stage[1]$_DFF_PN0_}] findITerm QN] getNet] \
  access_write_n [[[find_inst "$config.access_write\$_DFFE_PP_"] findITerm QN] getNet] \
  in_frame_n [[[find_inst {u_line.u_align.in_frame$_DFF_P_}] findITerm QN] getNet]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set sources "access_addr_n\[$bit\]" [[[find_inst "$config.access_addr\[$bit\]\$_DFFE_PP_"] findITerm QN] getNet]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set sources "state_n\[$bit\]" [[[find_inst "$config.state\[$bit\]\$_SDFFE_PP0P_"] findITerm QN] getNet]
}
set taken [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set taken $bit [find_inst "$config.cfg_rdata\[$bit\]\$_SDFF_PP0_"]
}
dict set taken error [find_inst "$config.cfg_err\$_SDFFE_PP1P_"]
dict for {key net} $sources {
  if {$net eq "NULL"} {
    error "eco: no net for $key"
  }
}

# Place the patch at the registers it takes over
set sum_x 0
set sum_y 0
dict for {key inst} $taken {
  lassign [inst_center $inst] cx cy
  incr sum_x $cx
  incr sum_y $cy
}
set target_x [expr {$sum_x / [dict size $taken]}]
set target_y [expr {$sum_y / [dict size $taken]}]
puts [format "eco: patch centre at %.2f %.2f um" [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]

# Start the incremental global route before any edit
global_route -start_incremental

# Map the patch's ports onto nets of the database
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
set net_map [dict create]
set wire_ps 0.3
set hold_cells {}
set joins [dict create]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
dict for {key net} $sources {
  set copy [nearest_copy $net $target_x $target_y [expr {$key in {line_rst_n core_rst_n}}]]
  dict set net_map $key $copy
  touch $copy
  puts "eco: $key from [$copy getName]"
}

# Delay the reset copies by one delay cell each
# In shift the resets reach the new registers from the pin through the synchronizers' bypass,
# and the copies near the pin that keep the functional bound left 6 ps of hold missing at FF.
# One HB1 adds about 15 ps there and leaves the functional bound about 50 ps.
set hold_master [$db findMaster HB1xp67_ASAP7_75t_R]
foreach key {line_rst_n core_rst_n} {
  set delayed [odb::dbNet_create $block "${prefix}${key}_delayed"]
  set cell [odb::dbInst_create $block $hold_master "${prefix}${key}_hold"]
  [$cell findITerm A] connect [dict get $net_map $key]
  [$cell findITerm Y] connect $delayed
  dict set net_map $key $delayed
  lappend hold_cells $cell
  touch $delayed
}

# Take over the next state of the answer registers
# Most read bits' next state ends in an OR gate, and some of its inputs arrive early. The
# patch's read data joins the input with the most room on the line clock's paths, since the
# data pin itself is on the read path with about 25 ps to spare at SS. Where no input has
# 40 ps more room than the data pin, the patch goes in front of the data pin.
set joined 0
dict for {key inst} $taken {
  set data [$inst findITerm D]
  set old [$data getNet]
  set new [odb::dbNet_create $block "${prefix}[expr {$key eq "error" ? "error" : "rdata_$key"}]_next"]
  set join $data
  if {$key ne "error"} {
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      set master_name [[$gate getMaster] getName]
      if {[regexp {^OR[2-5]x} $master_name]} {
        set or_pins {A B C D E}
      } elseif {[regexp {^AO21x} $master_name]} {
        set or_pins {B}
      } elseif {[regexp {^AO211x} $master_name]} {
        set or_pins {B C}
      } else {
        continue
      }
      set worst 1e9
      set room -1e9
      foreach input [$gate getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        set pin [get_pins "[$gate getName]/[[$input getMTerm] getName]"]
        set path [lindex [find_timing_paths -from [get_clocks line_clk] -through $pin -path_delay max] 0]
        if {$path eq ""} {
          continue
        }
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {[[$input getMTerm] getName] in $or_pins && $slack > $room} {
          set best $input
          set room $slack
        }
      }
      if {$room >= $worst + 40.0} {
        set join $best
      }
    }
  }
  if {$join ne $data} {
    set old [$join getNet]
    incr joined
  }
  $join disconnect
  $join connect $new
  dict set joins $key $join
  if {$key eq "error"} {
    dict set net_map error_old $old
    dict set net_map error_new $new
  } else {
    dict set net_map "rdata_old\[$key\]" $old
    dict set net_map "rdata_new\[$key\]" $new
  }
  touch $old
  touch $new
}
puts "eco: read data joins [expr {$joined}] of 16 bits at an early OR input"

# Create the patch's cells and its own nets
set new_insts $hold_cells
set new_flops {}
foreach cell $patch_cells {
  lassign $cell master_name name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[regexp {^([a-z_]+(?:\[[0-9]+\])?)\$_} $name -> base]} {
    if {![dict exists $register_names $base]} {
      error "eco: register $base is not in the patched RTL's netlist"
    }
    set inst_name [string map {[ \\[ ] \\]} "$config.$base[dict get $register_names $base]"]
  } else {
    set inst_name "${prefix}[string trim $name _]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "eco: could not create $inst_name"
  }
  foreach {pin net_name} $pins {
    if {$net_name eq "line_clk"} {
      continue
    }
    if {[dict exists $net_map $net_name]} {
      set net [dict get $net_map $net_name]
    } elseif {[regexp {^_([0-9]+)_$} $net_name -> number]} {
      set net [$block findNet "${prefix}n$number"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${prefix}n$number"]
      }
    } else {
      error "eco: patch net $net_name has no place in the database"
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_insts $inst
  if {[string match DFF* $master_name]} {
    lappend new_flops $inst
  }
}
puts "eco: [llength $new_insts] cells created, [llength $new_flops] of them registers"

# Give the patch's output gates the fastest flavour, beside the pins they feed
# The delay cells of the resets stand with the patch, so that the reset copies drive the wire.
set anchored [dict create]
dict for {key join} $joins {
  set inst [$join getInst]
  set net [$join getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    set master_name [[$gate getMaster] getName]
    set faster [regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $master_name {x2_ASAP7_75t_SL}]
    if {[$db findMaster $faster] ne "NULL" && $faster ne $master_name} {
      $gate swapMaster [$db findMaster $faster]
    }
    dict set anchored [$gate getName] [$inst getLocation]
  }
}
foreach cell $hold_cells {
  dict set anchored [$cell getName] [list $target_x $target_y]
}
puts "eco: [dict size $anchored] output gates placed beside the gates or registers they feed"

# Swap the new registers for their scan twins, as the flow does after the floorplan
set scan_enable [nearest_copy [$block findNet scan_en] $target_x $target_y]
touch $scan_enable

# Drive the new registers' scan enable from a buffer of their own
# Seventeen more loads on the nearest copy took its slew to 421 ps at SS, over the 320 ps limit.
set scan_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] "${prefix}scan_en_buffer"]
set scan_net [odb::dbNet_create $block "${prefix}scan_en"]
[$scan_buffer findITerm A] connect $scan_enable
[$scan_buffer findITerm Y] connect $scan_net
touch $scan_net
dict set anchored [$scan_buffer getName] [list $target_x $target_y]
lappend new_insts $scan_buffer
set scan_flops {}
foreach flop $new_flops {
  set name [$flop getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$flop getMaster] getName] -> size vt
  set data_net [[$flop findITerm D] getNet]
  set out_net [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SE] connect $scan_net
  if {$out_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $out_net
  }
  lappend scan_flops $scan_flop
}
set new_insts [lmap inst $new_insts {expr {[lsearch -exact $new_flops $inst] >= 0 ? "" : $inst}}]
set new_insts [concat [lsearch -all -inline -not -exact $new_insts ""] $scan_flops]

# Spread the new cells between the pins they connect
# Each cell goes to the mean position of the cells on its nets, start cells fixed, a few rounds.
foreach inst $new_insts {
  if {[dict exists $anchored [$inst getName]]} {
    $inst setLocation {*}[dict get $anchored [$inst getName]]
  } else {
    $inst setLocation $target_x $target_y
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set location [[$other getInst] getLocation]
        incr xs [lindex $location 0]
        incr ys [lindex $location 1]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    }
  }
}

# Free the fill around the new cells, then legalize them with every start cell locked
set new_area 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set fill_cells {}
set removed_fill 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  }
  set location [$inst getLocation]
  set near 0
  foreach new $new_insts {
    set new_location [$new getLocation]
    if {abs([lindex $location 0] - [lindex $new_location 0]) < 4 * $dbu &&
        abs([lindex $location 1] - [lindex $new_location 1]) < 2 * $dbu} {
      set near 1
      break
    }
  }
  if {$near} {
    lappend fill_cells [list [$inst getName] $master_name {*}$location [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts [format "eco: %d fill and decap cells taken out around %.1f um2 of new cells" $removed_fill $new_area]

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    $inst setPlacementStatus PLACED
    continue
  }
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

# Put back every fill cell that no new cell covers, under its own name
set boxes [lmap inst $new_insts {$inst getBBox}]
set restored 0
foreach entry $fill_cells {
  lassign $entry name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_high [expr {$x + [$master getWidth]}]
  set y_high [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $boxes {
    if {$x < [$box xMax] && $x_high > [$box xMin] && $y < [$box yMax] && $y_high > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
set removed_fill [expr {$removed_fill - $restored}]
puts "eco: $restored fill cells put back, $removed_fill covered by new cells"

# Hang the new registers on the leaves of the registers that they talk to
# The line tree's leaves differ by up to 115 ps in arrival, so a new register on a leaf of its
# own would see the configuration registers' paths with that skew. Each takes the nearest
# leaf of those registers, and a leaf takes at most five, about a tenth of its load.
set partners [concat [dict values $taken] [lmap name [list {u_line.u_align.in_frame$_DFF_P_} \
  "$config.access_write\$_DFFE_PP_" "$config.state\[0\]\$_SDFFE_PP0P_" "$config.state\[1\]\$_SDFFE_PP0P_"] {find_inst $name}]]
for {set bit 0} {$bit < 10} {incr bit} {
  lappend partners [find_inst "$config.access_addr\[$bit\]\$_DFFE_PP_"]
}
set leaf_loads [dict create]
set line_flops {}
foreach inst $partners {
  lappend line_flops [list {*}[inst_center $inst] [[$inst findITerm CLK] getNet]]
}
foreach flop $scan_flops {
  lassign [inst_center $flop] fx fy
  set choices [lsort -real -index 0 [lmap entry $line_flops {
    lassign $entry x y net
    list [expr {abs($x - $fx) + abs($y - $fy)}] $net
  }]]
  foreach choice $choices {
    lassign $choice distance leaf
    set name [$leaf getName]
    if {![dict exists $leaf_loads $name] || [dict get $leaf_loads $name] < 5} {
      dict incr leaf_loads $name
      break
    }
  }
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  puts [format "eco: [$flop getName] on %s, %.1f um from its nearest sink" $name [expr {double($distance) / $dbu}]]
}

# Join the new registers to the scan chain of the nearest line-domain register
# They go in one run behind that register, nearest first, ahead of its old successor.
lassign [inst_center [lindex $scan_flops 0]] fx fy
set anchor ""
set anchor_distance 1e18
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_flops $inst] >= 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![string match *_line_clk [$clock_net getName]]} {
    continue
  }
  set out [[$inst findITerm QN] getNet]
  set successor ""
  foreach iterm [$out getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$next getMaster] getName]] &&
        [string match *_line_clk [[[$next findITerm CLK] getNet] getName]]} {
      set successor $iterm
    }
  }
  if {$successor eq ""} {
    continue
  }
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - $fx) + abs($y - $fy)}]
  if {$distance < $anchor_distance} {
    set anchor $inst
    set anchor_in $successor
    set anchor_distance $distance
  }
}
if {$anchor eq ""} {
  error "eco: no line-domain register with a scan successor"
}
set source_net [[$anchor findITerm QN] getNet]
set order {}
set left $scan_flops
lassign [inst_center $anchor] px py
while {[llength $left]} {
  set best ""
  set best_distance 1e18
  foreach flop $left {
    lassign [inst_center $flop] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [inst_center $best] px py
}
touch $source_net
foreach flop $order {
  [$flop findITerm SI] connect $source_net
  set source_net [[$flop findITerm QN] getNet]
  touch $source_net
}
$anchor_in disconnect
$anchor_in connect $source_net
puts "eco: [llength $order] registers joined the chain behind [$anchor getName], ahead of [[$anchor_in getInst] getName]"

# Count every chain from its scan input, in the words of the stitch report
# Repair has put buffers on some chain nets, so each step searches through buffers and
# inverters for the next scan input, lockup latch or scan output.
proc chain_step {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        return [list latch $inst]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list none ""]
}

set chains 0
set chain_flops 0
set lockups 0
foreach term [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^scan_in\[([0-9]+)\]$} $term -> port]} {
    continue
  }
  set net [[$block findBTerm $term] getNet]
  set length 0
  while {1} {
    lassign [chain_step $net] kind found
    if {$kind eq "flop"} {
      incr length
      set net [[$found findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      incr lockups
      set net [[$found findITerm Q] getNet]
    } else {
      break
    }
  }
  if {$kind ne "end" || $found ne "scan_out\[$port\]"} {
    error "eco: chain from scan_in\[$port\] ends at '$found' ($kind)"
  }
  puts "scan_stitch: chain $chains from scan_in\[$port\] to scan_out\[$port\], $length flops"
  incr chains
  incr chain_flops $length
}
puts "scan_stitch: $chain_flops flops in $chains chains, $lockups lockup latches"

# Supplies of the new cells
global_connect

# Route the touched nets again from scratch
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(IWF_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1

# Fill the gaps left around the new cells
filler_placement -prefix ${prefix}FILLER_ $::env(IWF_FILL_CELLS)
global_connect
check_placement -verbose

# Report the new paths at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner {SS FF} {
  foreach flop $scan_flops {
    set pin [get_pins [$flop getName]/D]
    puts [format "eco: %s %s D setup %s hold %s" $corner [$flop getName] \
      [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack] \
      [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]]
  }
  dict for {key inst} $taken {
    set pin [get_pins [$inst getName]/D]
    puts [format "eco: %s %s D setup %s hold %s" $corner [$inst getName] \
      [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack] \
      [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]]
  }
}
set reset_ports [get_ports {core_rst_n line_rst_n}]
set new_data [concat [lmap flop $scan_flops {get_pins [$flop getName]/D}] \
  [lmap inst [dict values $taken] {get_pins [$inst getName]/D}]]
report_checks -path_delay max -from $reset_ports -to $new_data -corner SS -format end -group_path_count 3
report_checks -path_delay min -from $reset_ports -to $new_data -corner FF -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min

puts "eco: [expr {[llength [$block getInsts]] - $start_count}] cells more than the start, $removed_fill fill cells taken out"
write_db $::env(IWF_ECO_ODB)
