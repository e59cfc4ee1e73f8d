# Timing of a placed level at the slow corner

set level $::env(IWF_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set report $::env(IWF_REPORT)

# Read the slow corner, SRAMs and partition views included
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(IWF_EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(IWF_ODB)

# Time the functional mode with ideal clocks and placement wires
set ::env(IWF_MODE) func
set ::env(IWF_ROLE) slow
read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
if {[info exists ::env(IWF_RC)] && $::env(IWF_RC) ne ""} {
  set ::env(PLATFORM_DIR) $platform
  source $::env(IWF_RC)
} else {
  source $platform/setRC.tcl
}
estimate_parasitics -placement

# Worst setup and total negative slack of each clock
set out [open $report w]
puts $out [format "%-12s %10s %10s %10s %8s" clock period_ps wns_ps tns_ps failing]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set wns ""
  if {[llength $worst]} {
    set wns [format %.1f [get_property [lindex $worst 0] slack]]
  }
  set failing [find_timing_paths -path_group $clock -path_delay max -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $out [format "%-12s %10.1f %10s %10.1f %8d" $clock $period $wns $tns [llength $failing]]
}
puts $out ""
puts $out "hold at the slow corner: [format %.1f [worst_slack -min]] ps"
puts $out "setup over all groups: [format %.1f [worst_slack -max]] ps"
close $out

# Worst paths of each clock, for the cause
file delete $report.paths
foreach clock $clocks {
  report_checks -path_group $clock -path_delay max -group_path_count 3 \
    -fields {fanout capacitance} -digits 1 >> $report.paths
}
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.paths
check_setup -verbose >> $report.paths
puts [read [open $report]]
