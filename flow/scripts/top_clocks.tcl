# Top clock branches

# Take the SRAM clock pins off their nets before the tree is built
# The tree builder would put them on one macro tree with the partitions, which clocks them far
# from the partition flops. Each pin is noted with its channel and joined to a branch of its own
# once the tree is built.
proc detach_sram_clocks {} {
  set block [ord::get_db_block]
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_(es|ps)_([0-9]+)_} [$inst getName] -> kind channel]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      lappend ::sram_clock_pins [list $channel [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  puts "top_clocks: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Build each channel's SRAM branch from its partition's clock net
# A root buffer in the middle of the macro group drives one buffer beside each macro's clock
# pins. The branch starts at the net of the partition's core_clk pin, which gets buffers of its
# own (buffer_partition_clocks).
proc build_sram_branches {} {
  set block [ord::get_db_block]
  set channels [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 0}]]
  foreach channel $channels {
    set source [[[$block findInst u_chan$channel] findITerm core_clk] getNet]
    set macros {}
    foreach entry $::sram_clock_pins {
      lassign $entry pin_channel inst_name pin_name
      if {$pin_channel != $channel} {
        continue
      }
      [[$block findInst $inst_name] findITerm $pin_name] connect $source
      dict lappend macros $inst_name $inst_name/$pin_name
    }

    # Find the middle of the group's clock pins
    set sum_x 0.0
    set sum_y 0.0
    dict for {inst_name pins} $macros {
      lassign [pin_centre [[$block findInst $inst_name] findITerm [lindex [split [lindex $pins 0] /] end]]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [dict size $macros]}]
    set centre_y [expr {$sum_y / [dict size $macros]}]

    # Place one buffer beside each macro's clock pins, toward the group's middle
    set inputs {}
    dict for {inst_name pins} $macros {
      lassign [pin_centre [[$block findInst $inst_name] findITerm [lindex [split [lindex $pins 0] /] end]]] x y
      set x [expr {$x < $centre_x ? $x + 3.0 : $x - 3.0}]
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $pins] \
        -load_pins_on_diff_nets -location [list $x $y] \
        -buffer_name sram_clkbuf_$channel -net_name sram_clknet_$channel]
      lappend inputs [get_full_name $buffer]/A
    }

    # Drive the macro buffers from one root in the group's middle
    set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins [get_pins $inputs] \
      -load_pins_on_diff_nets -location [list $centre_x $centre_y] \
      -buffer_name sram_clkroot_$channel -net_name sram_clkroot_$channel]

    # More stages ahead of the root
    # Routed, the two stages led the partition flops by 53 to 90 ps at SS (run top-9), against
    # the plan's 50 ps and the window of 25 to 75 ps, and one buffer of the root's kind beside it
    # brought that into the window. The partition's core tree now reaches its flops about 74 ps
    # later at SS (202 ps in place of 128), so four more buffers delay the branch by as much.
    set delay_stages 5
    set delay_load [get_pins [get_full_name $root]/A]
    for {set stage 0} {$stage < $delay_stages} {incr stage} {
      set delay [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $delay_load \
        -location [list $centre_x [expr {$centre_y + 2.0 + 1.0 * $stage}]] \
        -buffer_name sram_clkdelay_$channel -net_name sram_clkdelay_$channel]
      set delay_load [get_pins [get_full_name $delay]/A]
    }
    puts "top_clocks: channel $channel, [dict size $macros] macros on [get_full_name $root] behind [get_full_name $delay] from [$source getName]"
  }
}

# Give each partition clock pin buffers of its own beside the pin
# Two core_clk buffers delay the partition flops by as much as the SRAM branch's two stages
# and its longer wires, so that the macros lead the flops by about the partition's insertion
# less the pin wire, about 50 ps at SS. Each line clock passes one top buffer between
# its port and the partition.
proc buffer_partition_clocks {} {
  set block [ord::get_db_block]
  foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![regexp {^u_chan([0-9]+)$} $inst -> channel]} {
      continue
    }
    foreach {pin cell offset stages} {core_clk BUFx12f_ASAP7_75t_R 3.0 2 line_clk BUFx16f_ASAP7_75t_R -3.0 1} {
      lassign [pin_centre [[$block findInst $inst] findITerm $pin]] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $inst/$pin] \
          -location [list $x [expr {$y + $offset * ($stage + 1)}]] \
          -buffer_name ${pin}_buf_$channel -net_name ${pin}_net_$channel]
        puts "top_clocks: $inst/$pin behind [get_full_name $buffer]"
      }
    }
  }
}

# Delay the reference and ring trees to the core clock's arrival
# Their trees are about 120 ps deep at SS against about 410 ps for the top's core_clk
# registers. In shift every clock comes from one source, so each path from a ref or ring
# register into a core register needed about 290 ps of hold buffers. Clock buffers at the root
# delay the whole tree instead, one at a time, until its registers at every loaded corner are
# clocked less than 40 ps before the top's core_clk registers.
proc delay_crossing_clocks {} {
  set block [ord::get_db_block]
  set core_means {}
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    set own {}
    dict for {pin time} $pins {
      if {![string match u_chan* [get_full_name $pin]]} {
        lappend own $time
      }
    }
    dict set core_means $corner [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  }
  foreach clock {ref_clk ring_clk} {
    set stages 0
    while 1 {
      set gap 1e9
      dict for {corner pins} [::clock_arrival::sinks $clock] {
        set gap [expr {min($gap, [dict get $core_means $corner] - [::clock_arrival::mean $pins])}]
      }
      if {$gap < 40 || $stages == 30} {
        break
      }
      set port_net [[$block findBTerm $clock] getNet]
      set loads [lmap iterm [$port_net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
      lassign [pin_centre [lindex [$port_net getITerms] 0]] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $loads] \
        -location [list $x [expr {$y + 1.0}]] \
        -buffer_name ${clock}_delay -net_name ${clock}_delay_net
      estimate_parasitics -placement
      incr stages
    }
    puts [format "top_clocks: %s delayed by %d buffers, %.1f ps before the core_clk registers at the nearest corner" $clock $stages $gap]
  }
}

# Print the arrivals that the branches are built for
proc report_top_clocks {} {
  foreach pin [get_pins -quiet {u_chan*/core_clk u_es_*/clk u_ps_*/rclk u_ps_*/wclk u_chan*/line_clk}] {
    puts [format "top_clocks: %-24s arrival %6.1f ps, slew %5.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}
