# Floorplan picture of the routed top

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(IWF_EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(IWF_DEF)

# Take the partitions, SRAM groups and centre column from the floorplan's own geometry
source $::env(PROJECT_DIR)/flow/scripts/top_geometry.tcl
set block [ord::get_db_block]

# Mark the centre column as a region, in memory only
# The GUI fills every region in grey, as it does the fences of the pass-through stages.
set centre [odb::dbRegion_create $block centre_column]
odb::dbBox_create $centre [ord::microns_to_dbu $centre_west] [ord::microns_to_dbu $strip_bottom] \
  [ord::microns_to_dbu $centre_east] [ord::microns_to_dbu $die_top]

# Follow nets through buffers and inverters, forward to the loads or back to the drivers
# Registers whose names match the pattern are passed from D to Q as well, so that a bit can be
# followed along the whole pass-through pipeline.
proc follow {nets direction registers} {
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set buffer [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
      set register [expr {$registers ne "" && [string match $registers [$inst getName]] && $pin in {D Q QN}}]
      if {!$buffer && !$register} {
        continue
      }
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        set wanted isOutputSignal
      } elseif {$direction eq "back" && [$iterm isOutputSignal]} {
        set wanted isInputSignal
      } else {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other $wanted] && [[$other getMTerm] getName] ni {SI SE}} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $seen]
}

# Take every step-th bit of a bus, at the top's ports or at the pins of some instances
proc bus_nets {pattern width step {instances ""}} {
  set block [ord::get_db_block]
  set nets {}
  for {set bit 0} {$bit < $width} {incr bit $step} {
    set name [string map [list @ $bit] $pattern]
    if {$instances eq ""} {
      lappend nets [[$block findBTerm $name] getNet]
      continue
    }
    foreach inst $instances {
      lappend nets [[[$block findInst $inst] findITerm $name] getNet]
    }
  }
  return $nets
}

# Trace one bit in 32 of the pass-through bus and the OSU stream, and one in 16 of the beats
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set pass_nets [follow [bus_nets {xc_in_data[@]} 512 32] forward u_xc_pipe.*]
set beat_nets [follow [bus_nets {osu_data[@]} 128 16 $partitions] forward ""]
set stream_nets [follow [bus_nets {osu_data[@]} 512 32] back ""]
puts [format "draw_floorplan: %d pass-through, %d beat and %d stream nets" \
  [llength $pass_nets] [llength $beat_nets] [llength $stream_nets]]

proc draw {} {
  global block pass_nets beat_nets stream_nets centre_west centre_east strip_bottom die_top die_right
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  # Fill the standard cells in pink
  # Cells are too small to be drawn at this scale, but a highlight is drawn at any size.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isFiller] && ![string match u_xc_pipe.* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 12
    }
  }

  # Colour the stages, partitions and SRAMs
  foreach {pattern group expected} {
    u_xc_pipe.* 4 0
    u_chan? 7 4
    u_es_*.u_ram 2 16
    u_ps_*.u_ram 13 8
  } {
    set count [select -type Inst -name $pattern -highlight $group]
    if {$count == 0 || ($expected && $count != $expected)} {
      error "draw_floorplan: $count instances match $pattern"
    }
  }

  # Draw the traced nets
  foreach {nets group} [list $beat_nets 0 $stream_nets 3 $pass_nets 1] {
    foreach net $nets {
      gui::highlight_net [$net getName] $group
    }
  }

  # Write the legend under the die
  # Each entry has the colour that its group comes out in, after the GUI blends it with the
  # macro or cell beneath.
  set index 0
  foreach {text color} {
    "partition iwf_chan" #6381f0
    "elastic store 256x128" #79f8bd
    "phase-state register file 64x64" #b1af67
    "standard cells" #fea5a9
    "pass-through stage" #ff4040
    "pass-through bus" #ffff00
    "container beats to the merge" #00ff00
    "OSU stream" #ff00ff
  } {
    set x [expr {4.0 + ($index % 4) * 190.0}]
    set y [expr {$index < 4 ? -7.0 : -17.0}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size 12 $text
    incr index
  }
  add_label -position [list [expr {($centre_west + $centre_east) / 2}] [expr {$strip_bottom + 6.0}]] \
    -anchor center -color #ffffff -size 12 "centre column"

  save_image -area [list -4 -25 [expr {$die_right + 4}] [expr {$die_top + 4}]] -width 1200 $::env(IWF_IMAGE)
}
gui::show draw false
puts "draw_floorplan: $::env(IWF_IMAGE)"
