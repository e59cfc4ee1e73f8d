# Partition views for the top

set level $::env(IWF_LEVEL)
set views $::env(IWF_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(IWF_ODB)

# Abstract
if {$::env(IWF_VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "write_views: $views/$level.lef"
  exit
}

# Timing view of one corner
# The constraints are read without their driving cells, which would otherwise be counted into
# every arc of the view.
set corner $::env(IWF_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set ::env(IWF_ROLE) $role
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
      read_liberty $lib
    }
  }
}
set text [read [open $::env(PROJECT_DIR)/constraints/$level.sdc]]
set kept {}
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    lappend kept $line
  }
}
set sdc [file join $views $level.$corner.sdc]
set out [open $sdc w]
puts $out [join $kept \n]
close $out
set routed [expr {[info exists ::env(IWF_PARASITICS)] && $::env(IWF_PARASITICS) eq "extracted"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc

# Hold scan_mode low, as in the functional mode that the views mostly serve
set_case_analysis 0 [get_ports scan_mode]

# A routed partition is timed with its tree and extracted wires
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# Check the insertion delays that the top's constraints count on
# The top times its line inputs and the partitions' reset pins with these figures, so a routed
# partition whose trees have moved by more than 2 ps needs them measured again.
if {$routed} {
  set text [read [open $::env(PROJECT_DIR)/constraints/iwf.sdc]]
  foreach {clock name} {line_clk line_insertion core_clk core_insertion} {
    set at [string first "set $name " $text]
    if {$at < 0} {
      error "write_views: constraints/iwf.sdc gives no $name"
    }
    set figures [lindex [split [string range $text $at end] \n] 0 2]
    set insertion [mean_clock_arrival $clock]
    set expected [dict get $figures $role]
    puts [format "write_views: %s insertion %.1f ps at %s, the top's constraints take %s ps" $clock $insertion $corner $expected]
    if {abs($insertion - $expected) > 2} {
      error "write_views: $clock insertion at $corner is [format %.1f $insertion] ps, not $expected ps as constraints/iwf.sdc says"
    }
  }
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "write_views: $views/${level}_$corner.lib"
