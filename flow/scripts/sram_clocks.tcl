# SRAM clock pins off the tree and back on the register tree

proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"}]
}

# Take the SRAM clock pins off their nets before the tree is built
# The tree builder would put them on a macro tree of their own, which clocks them well ahead of
# the flops. Each pin is noted with the nearest register on the same net, whose leaf it joins later.
proc detach_sram_clocks {} {
  set block [ord::get_db_block]
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master] && ![string match fakeregfile* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      set best 0
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {![[$owner getMaster] isCoreAutoPlaceable] || ![is_clock_pin $other]} {
          continue
        }
        lassign [$owner getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest [$owner getName]
          set best $distance
        }
      }
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $nearest]
      $iterm disconnect
    }
  }
  puts "sram_clocks: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
}

proc nearest_leaf {iterm root} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [[ord::get_db_block] findNet $root]
  set best -1
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  return $nearest
}

# Put each SRAM clock pin on the leaf net of its register
proc attach_sram_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name register
    set inst [$block findInst $inst_name]
    set net ""
    if {$register ne ""} {
      foreach iterm [[$block findInst $register] getITerms] {
        if {[is_clock_pin $iterm]} {
          set net [$iterm getNet]
        }
      }
    }
    # Fall back to the nearest leaf of the same tree where the register stayed on the root net
    if {$net eq "" || $net eq "NULL" || [$net getName] eq $net_name} {
      set net [nearest_leaf [$inst findITerm $pin_name] $net_name]
    }
    [$inst findITerm $pin_name] connect $net
    puts "sram_clocks: $inst_name/$pin_name on [$net getName]"
  }
}
