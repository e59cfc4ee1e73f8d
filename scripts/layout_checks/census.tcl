# Cell census of one routed level

set def_file $::env(IWF_DEF)
set report $::env(IWF_REPORT)
set extra_lefs [expr {[info exists ::env(IWF_EXTRA_LEFS)] ? $::env(IWF_EXTRA_LEFS) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
file delete $report

# Check the inputs
foreach file [concat $def_file $extra_lefs] {
  if {![file readable $file]} {
    error "census: cannot read $file"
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
read_def $def_file
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box {rect} {
  return [format "%.3f %.3f %.3f %.3f" [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

set out [open $report w]
puts $out "design [$block getName] $def_file"
puts $out "input [clock format [file mtime $def_file] -format %Y-%m-%dT%H:%M:%S -gmt 1] [file size $def_file] $def_file"
puts $out "die [box [$block getDieArea]]"

# Sum the rows, which are cut around the macros and left out of the plain channels
set row_area 0.0
foreach row [$block getRows] {
  set rect [$row getBBox]
  set row_area [expr {$row_area + [um [$rect dx]] * [um [$rect dy]]}]
}
puts $out [format "row_area %.3f" $row_area]

# Count standard cells by threshold voltage, and the tree and hold buffers apart
# Fill, taps and decaps are physical only and stay out of every count.
set physical {FILLER* TAPCELL* DECAP*}
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set added_count 0
set added_area 0.0
set vt_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    puts $out "block [$inst getName] $master_name [$inst getOrient] [box [$inst getBBox]]"
    continue
  }
  if {![$master isCoreAutoPlaceable]} {
    continue
  }
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern $master_name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> vt]} {
    set vt unknown
  }
  dict incr vt_count $vt
  if {[regexp {^(port_)?hold} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {^(port_hold|hold|clkbuf_)} [$inst getName]]} {
    incr added_count
    set added_area [expr {$added_area + $area}]
  }
}
puts $out [format "cells %d %.3f" $cell_count $cell_area]
puts $out [format "hold_buffers %d %.3f" $hold_count $hold_area]
puts $out [format "tree_and_hold %d %.3f" $added_count $added_area]
dict for {vt count} $vt_count {
  puts $out "vt $vt $count"
}
puts $out "end"
close $out
puts "census: [$block getName] $cell_count cells, $hold_count hold buffers, written to $report"
