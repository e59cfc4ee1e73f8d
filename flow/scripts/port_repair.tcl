# Repair at the ports of a routed level

# The routed repair leaves hold misses on paths that begin or end at a port, where the port's
# own buffer stands next to the pin. Timed one stage later in a session of its own, with both
# corners loaded, such paths missed hold by up to 31 ps that the flow's session did not report.
# Delay buffers go between the port's buffer and the logic: before an output's buffer, or
# behind an input's. Each round routes the new buffers and extracts again, and the repair stops
# once every port holds with the margin, or after three rounds.
set level $::env(IWF_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set margin $::env(IWF_HOLD_MARGIN)
set hold_cell BUFx2_ASAP7_75t_R
set step 10.0

# Read both corners, SRAMs and partition views included
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach lib $::env(IWF_EXTRA_LIBS) {
    read_liberty -corner $corner [string map [list @CORNER@ $corner] $lib]
  }
}
read_db $::env(IWF_ODB)

# Read the flow's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(IWF_TOP_LAYER) -clock M2-$::env(IWF_TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(IWF_TOP_LAYER) 0.25

# Put a buffer beside each output pin whose driver stands far from it
# The level's timing view lumps the wire between an output's driver and its pin into the port's
# drive, so a driver that the placer left beside its logic, up to 300 um from the pin, gives the
# next level a port whose transition is over the limit at any load. A buffer of the port's own
# next to the pin drives the next level. The long wire behind it gets a repeater every 100 um on
# the straight line between driver and pin, which is a shortest route: one BUFx4f drove 202 um
# with a transition of 365 ps at SS, against the limit of 320 ps (run route-11).
set reach $::env(IWF_PORT_REACH)
set segment 100.0
set drive_cell BUFx4f_ASAP7_75t_R
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset 1.5
proc inside_core {value low high} {
  return [expr {min(max($value, $low + $::inset), $high - $::inset - 1.0)}]
}
set far {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$term getBBox]
  set px [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set py [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm [[$term getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell [[$iterm getInst] getBBox]
    set cx [ord::dbu_to_microns [expr {([$cell xMin] + [$cell xMax]) / 2}]]
    set cy [ord::dbu_to_microns [expr {([$cell yMin] + [$cell yMax]) / 2}]]
    set distance [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$distance > $reach} {
      lappend far [list [$term getName] $distance $cx $cy $px $py]
    }
  }
}
puts "port_repair: [llength $far] outputs with a driver over $reach um from the pin"
set x_low [ord::dbu_to_microns [$core xMin]]
set x_high [ord::dbu_to_microns [$core xMax]]
set y_low [ord::dbu_to_microns [$core yMin]]
set y_high [ord::dbu_to_microns [$core yMax]]
if {[llength $far]} {
  global_route -start_incremental
  foreach entry $far {
    lassign $entry name distance cx cy px py
    # From the pin back toward the driver: each new buffer takes over the loads of the net that
    # the driver still drives
    set stages [expr {int(ceil($distance / $segment))}]
    set net [get_nets -of_objects [get_ports $name]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set share [expr {double($stage) / $stages}]
      set x [inside_core [expr {$px + ($cx - $px) * $share}] $x_low $x_high]
      set y [inside_core [expr {$py + ($cy - $py) * $share}] $y_low $y_high]
      set buffer [insert_buffer -buffer_cell $drive_cell -net $net -location [list $x $y] \
        -buffer_name port_drive -net_name port_drive]
      set net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    }
    puts [format "port_repair: %s driven from %.0f um, %d buffers from %.1f %.1f" $name $distance \
      $stages [inside_core $px $x_low $x_high] [inside_core $py $y_low $y_high]]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(IWF_DRC_REPORT) -bottom_routing_layer M2 \
    -top_routing_layer $::env(IWF_TOP_LAYER) -verbose 1
}

# Give the register behind an output that misses setup its fastest threshold voltage
# The output's own buffer and the register's inverter are all that stand between them, so the
# register's clock-to-output is the only delay left to win. The flavours share one footprint, so
# the wires stay as they are.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set swapped 0
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= 0} {
    continue
  }
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  set register [get_cells -of_objects [get_property $path startpoint]]
  set master [get_property $register ref_name]
  set faster [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
  if {$faster eq $master || [get_lib_cells -quiet */$faster] eq ""} {
    puts [format "port_repair: %s misses setup by %.1f ps, %s has no faster flavour" \
      [get_full_name $port] [expr {-$slack}] [get_full_name $register]]
    continue
  }
  replace_cell $register [get_lib_cells */$faster]
  incr swapped
  puts [format "port_repair: %s %.1f ps of setup, %s now %s" [get_full_name $port] $slack \
    [get_full_name $register] $faster]
}
puts "port_repair: $swapped registers swapped to SLVT"

proc port_hold_misses {margin} {
  set misses {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slack [get_property $port slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} {
      continue
    }
    lappend misses [list $port $slack]
  }
  return $misses
}

# Find the port's buffer: the only cell on an input's net, or the driver of an output's net
proc port_buffer {port} {
  set net [get_nets -of_objects $port]
  if {[get_property $port direction] eq "input"} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      return ""
    }
    return [get_cells -of_objects $loads]
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects $drivers]
}

set inserted 0
set round 1
while {1} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set misses [port_hold_misses $margin]
  puts "port_repair: round $round, [llength $misses] ports below $margin ps of hold"
  if {![llength $misses] || $round > 3} {
    break
  }

  # Insert enough buffers to cover each miss at about 10 ps a buffer
  global_route -start_incremental
  foreach miss $misses {
    lassign $miss port slack
    set buffer [port_buffer $port]
    if {$buffer eq ""} {
      puts "port_repair: [get_full_name $port] has no buffer of its own, left as it is"
      continue
    }
    set count [expr {min(4, int(ceil(($margin - $slack) / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
      if {[get_property $port direction] eq "input"} {
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $output] \
          -buffer_name port_hold -net_name port_hold
      } else {
        set input [get_pins -of_objects $buffer -filter "direction == input"]
        insert_buffer -buffer_cell $hold_cell -load_pins $input -buffer_name port_hold -net_name port_hold
      }
      incr inserted
    }
    puts [format "port_repair: %s %.1f ps, %d buffers" [get_full_name $port] $slack $count]
  }

  # Legalize and route the new buffers
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(IWF_DRC_REPORT) -bottom_routing_layer M2 \
    -top_routing_layer $::env(IWF_TOP_LAYER) -verbose 1
  incr round
}

# Leave the level unchanged where nothing was missing
set remaining [llength [port_hold_misses $margin]]
puts "port_repair: $inserted buffers inserted, $remaining ports still below $margin ps of hold"
if {$inserted || $swapped || [llength $far]} {
  write_db $::env(IWF_ODB)
}
