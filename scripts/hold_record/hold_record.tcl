# Hold-buffer record of one level

set started [clock seconds]
set step $::env(IWF_STEP)
set level $::env(IWF_LEVEL)
set odb $::env(IWF_ODB)
set report $::env(IWF_REPORT)
set corners $::env(IWF_CORNERS)
set platform $::env(FLOW_HOME)/platforms/asap7
file delete $report
if {$step ni {count walk repair}} {
  error "hold_record: unknown step $step"
}

# Check the inputs before the long reads
set inputs [list $odb]
foreach corner $corners {
  foreach lib $::env(IWF_EXTRA_LIBS) {
    lappend inputs [string map [list @CORNER@ $corner] $lib]
  }
}
set rc_file [expr {[info exists ::env(IWF_RC)] ? $::env(IWF_RC) : ""}]
if {$rc_file ne ""} {
  lappend inputs $rc_file
}
set sdc [expr {[info exists ::env(IWF_SDC)] && $::env(IWF_SDC) ne "" ? $::env(IWF_SDC) : "constraints/$level.sdc"}]
if {$step ne "count"} {
  lappend inputs $sdc
}
foreach file $inputs {
  if {![file readable $file]} {
    error "hold_record: cannot read $file"
  }
}
puts "hold_record: $step $level at [expr {[llength $corners] ? [join $corners {, }] : {no corner}}] from $odb"

# Read the corners, SRAMs and partition views included
proc read_corner {corner args} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
        read_liberty {*}$args $lib
      }
    }
  }
  foreach lib $::env(IWF_EXTRA_LIBS) {
    read_liberty {*}$args [string map [list @CORNER@ $corner] $lib]
  }
}
if {[llength $corners] == 1} {
  read_corner $corners
} elseif {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_corner $corner -corner $corner
  }
}
read_db $odb
set block [ord::get_db_block]

set out [open $report w]
puts $out "level $level"
puts $out "step $step [join $corners]"
foreach file $inputs {
  puts $out "input [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S -gmt 1] [file size $file] $file"
}

# Count standard cells and hold buffers as the layout census does
# Macros, partitions, fill, taps and decaps stay out of every count.
proc is_hold {name} {
  return [regexp {^(port_)?hold} $name]
}
proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
proc census {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCoreAutoPlaceable]} {
      continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [area_of $master]]
  }
  return $cells
}
proc area_sum {cells} {
  set sum 0.0
  dict for {name entry} $cells {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return $sum
}
proc hold_only {cells} {
  return [dict filter $cells script {name entry} {is_hold $name}]
}
proc write_census {out key cells} {
  set hold [hold_only $cells]
  puts $out [format "%s %d %.3f %d %.3f" $key [dict size $cells] [area_sum $cells] [dict size $hold] [area_sum $hold]]
}
set cells [census]
write_census $out census $cells
puts "hold_record: [dict size $cells] cells, [dict size [hold_only $cells]] hold buffers"

if {$step eq "count"} {
  puts $out "end [expr {[clock seconds] - $started}]"
  close $out
  puts "hold_record: written to $report"
  exit
}

# Read the flow's constraints with the tree built
# A mode left in the environment would turn them to func or shift. A single corner is timed in
# its own role, and several in the flow's.
unset -nocomplain ::env(IWF_MODE) ::env(IWF_ROLE)
if {[llength $corners] == 1} {
  set ::env(IWF_ROLE) [dict get {SS slow TT typical FF fast} $corners]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$step eq "repair"} {
  # Estimate wires as the tree stage does, with the flow's own cell choice
  set ::env(PLATFORM_DIR) $platform
  if {$rc_file ne ""} {
    source $rc_file
  } else {
    source $platform/setRC.tcl
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  source $::env(PROJECT_DIR)/flow/scripts/dont_use.tcl

  # Repair hold with the flow's margins, and keep the database as it is
  proc hold_ends {margin} {
    return [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]]
  }
  set hold_margin $::env(IWF_HOLD_MARGIN)
  set setup_margin $::env(IWF_SETUP_MARGIN)
  if {![string is double -strict $hold_margin] || ![string is double -strict $setup_margin]} {
    error "hold_record: no hold and setup margins of the flow given ('$hold_margin', '$setup_margin')"
  }
  puts $out "margins $hold_margin $setup_margin"
  puts $out [format "before %.2f %.2f %d" [worst_slack -min] [worst_slack -max] [hold_ends $hold_margin]]
  puts "hold_record: worst hold [format %.1f [worst_slack -min]] ps before repair"
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set repaired [census]
  write_census $out repaired $repaired
  set added [dict filter $repaired script {name entry} {expr {![dict exists $cells $name]}}]
  write_census $out added $added
  puts $out [format "after %.2f %.2f %d" [worst_slack -min] [worst_slack -max] [hold_ends $hold_margin]]
  puts $out "end [expr {[clock seconds] - $started}]"
  close $out
  puts "hold_record: [dict size [hold_only $added]] hold buffers added, written to $report"
  exit
}

# Time the routed level on extracted wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts "hold_record: extracted after [expr {[clock seconds] - $started}] s"
puts $out [format "worst_hold %.2f" [worst_slack -min]]

# Follow each hold buffer through further hold buffers to the first other pins
proc sinks_of {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_hold [$sink getName]]} {
        lappend found {*}[sinks_of $sink]
      } else {
        lappend found [$sink getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found port:[$bterm getName]
    }
  }
  return [lsort -unique $found]
}
set pins {}
dict for {name entry} [hold_only $cells] {
  set sinks [sinks_of [$block findInst $name]]
  puts $out [format "buffer %s %s %.5f %s" $name {*}$entry [join $sinks]]
  foreach sink $sinks {
    dict set pins $sink 1
  }
}
puts "hold_record: [dict size $pins] pins behind the hold buffers"

# Find the worst hold path into each pin, or through it where no path ends there
proc name_of {clock} {
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}
set timed 0
foreach sink [dict keys $pins] {
  if {[string match port:* $sink]} {
    set object [get_ports -quiet [string range $sink 5 end]]
    set sink_master port
  } else {
    set object [get_pins -quiet $sink]
    set sink_master [[[$block findInst [file dirname $sink]] getMaster] getName]
  }
  if {$object eq ""} {
    puts $out "sink $sink $sink_master unknown"
    continue
  }
  set way to
  set paths [find_timing_paths -to $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    set way through
    set paths [find_timing_paths -through $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    puts $out "sink $sink $sink_master untimed"
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set endpoint [get_property $worst endpoint]
  if {[$endpoint is_top_level_port]} {
    set endpoint_master port
  } else {
    set endpoint_master [get_property [get_cells -of_objects $endpoint] ref_name]
  }
  puts $out [format "sink %s %s %s %.2f %s %s %s %s" $sink $sink_master $way [get_property $worst slack] \
    [name_of [get_property $worst startpoint_clock]] [name_of [get_property $worst endpoint_clock]] \
    [get_full_name $endpoint] $endpoint_master]
  incr timed
  if {$timed % 1000 == 0} {
    puts "hold_record: $timed pins timed"
  }
}
puts $out "end [expr {[clock seconds] - $started}]"
close $out
puts "hold_record: $timed of [dict size $pins] pins timed, written to $report after [expr {[clock seconds] - $started}] s"
