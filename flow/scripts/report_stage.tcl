# Timing of a level after the tree, one corner a session

set level $::env(IWF_LEVEL)
set corner $::env(IWF_CORNER)
set parasitics $::env(IWF_PARASITICS)
set report $::env(IWF_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner, SRAMs and partition views included
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(IWF_EXTRA_LIBS) {
  read_liberty [string map [list @CORNER@ $corner] $lib]
}
read_db $::env(IWF_ODB)

# Constraints of the mode, with the tree built
set ::env(IWF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
set_propagated_clock [all_clocks]

# Wires: placement estimate, global routes or extraction
if {[info exists ::env(IWF_RC)] && $::env(IWF_RC) ne ""} {
  set ::env(PLATFORM_DIR) $platform
  source $::env(IWF_RC)
} else {
  source $platform/setRC.tcl
}
set_wire_rc -clock -layer M5
switch $parasitics {
  placement { estimate_parasitics -placement }
  global { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing }
  default { error "report_stage: unknown parasitics $parasitics" }
}

# Setup and hold of each clock
set out [open $report w]
puts $out "$level $corner $::env(IWF_MODE) mode, $parasitics wires"
puts $out [format "%-12s %10s %10s %8s %10s %10s %8s" clock wns_ps tns_ps failing hold_ps hold_tns hold_fail]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
proc group_slack {clock delay} {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
  if {![llength $worst]} {
    return [list "" 0.0 0]
  }
  set failing [find_timing_paths -path_group $clock -path_delay $delay -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.1f [get_property [lindex $worst 0] slack]] $total [llength $failing]]
}
foreach clock $clocks {
  lassign [group_slack $clock max] wns tns failing
  lassign [group_slack $clock min] hold hold_tns hold_failing
  puts $out [format "%-12s %10s %10.1f %8d %10s %10.1f %8d" $clock $wns $tns $failing $hold $hold_tns $hold_failing]
}
puts $out "setup over all groups: [format %.1f [worst_slack -max]] ps"
puts $out "hold over all groups: [format %.1f [worst_slack -min]] ps"

# Clock arrival at the registers of each clock
foreach clock $clocks {
  set pins [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > -1e9 && $arrival < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "clock %-10s registers %6d latency %6.1f to %6.1f ps, spread %5.1f ps" \
      $clock [llength $arrivals] $low $high [expr {$high - $low}]]
  }
}

# Hold buffers and cell area
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCoreAutoPlaceable] || [string match *FILLER* [$master getName]] \
      || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts $out [format "cell area %.1f um2, hold buffers %d, %.1f um2 (%.2f%%)" $cell_area $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $out

# Worst paths, for the cause
file delete $report.paths
foreach clock $clocks {
  report_checks -path_group $clock -path_delay max -group_path_count 2 -fields {fanout capacitance} -digits 1 >> $report.paths
  report_checks -path_group $clock -path_delay min -group_path_count 2 -digits 1 >> $report.paths
}
report_clock_skew -setup -digits 1 >> $report.paths
report_clock_skew -hold -digits 1 >> $report.paths
puts [read [open $report]]
