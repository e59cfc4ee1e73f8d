# Hand-off timing views of a routed level

set level $::env(IWF_LEVEL)
set corner $::env(IWF_CORNER)
set view $::env(IWF_VIEW)
set mode $::env(IWF_MODE)
if {$mode ni {func shift}} {
  error "timing_views: views are written in the func or shift mode, not $mode"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set role [dict get {SS slow TT typical FF fast} $corner]

# Read one corner, SRAMs and partition views included
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(IWF_EXTRA_LIBS) {
  read_liberty [string map [list @MODE@ $mode @CORNER@ $corner] $lib]
}
read_db $::env(IWF_ODB)

# Load the delivered wires before the constraints
# The port budgets pick their reference register by clock arrival while the constraints are
# read, so the wires must already be there.
read_spef $::env(IWF_SPEF)

# Constraints of the mode with the tree built
# The mode's own switch in the constraints sets scan_en and scan_mode.
set ::SIGNOFF_MODE $mode
set ::env(IWF_ROLE) $role
set ::clock_tree_built 1
set sdc $::env(PROJECT_DIR)/constraints/$level.sdc
switch $view {
  sdc {
    read_sdc $sdc
  }
  lib {
    # Leave out the driving cells, which every arc of the model would otherwise carry
    set kept [lsearch -all -inline -not [split [read [open $sdc]] \n] *set_driving_cell*]
    set undriven [file join $::env(IWF_WORK) $level.$mode.$corner.undriven.sdc]
    set out [open $undriven w]
    puts $out [join $kept \n]
    close $out
    read_sdc $undriven
  }
  ports {
    # Keep the driving cells, as the model will be read with them
    read_sdc $sdc
  }
  default {
    error "timing_views: unknown view $view"
  }
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the view
switch $view {
  sdc {
    write_sdc -no_timestamp $::env(IWF_OUT)
  }
  lib {
    write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $::env(IWF_OUT)
  }
  ports {
    source $::env(PROJECT_DIR)/scripts/handoff/port_slacks.tcl
    set resolved [file join $::env(IWF_WORK) $level.$mode.$corner.ports.sdc]
    write_sdc -no_timestamp $resolved
    model_constraints $resolved $::env(IWF_OUT)
    file delete $::env(IWF_REPORT)
    port_slacks $::env(IWF_GROUPS) $::env(IWF_REPORT) routed

    # Time the ports again without the credit for the clock path that launch and capture share
    # The model folds the tree into its arcs and cannot give that credit, so these are the
    # figures that it must match.
    set ::sta_crpr_enabled 0
    port_slacks $::env(IWF_GROUPS) $::env(IWF_REPORT) shared_path
  }
}
puts "timing_views: $::env(IWF_OUT)"
