# Read-back of a level's Liberty model with its delivered constraints

set level $::env(IWF_LEVEL)
set corner $::env(IWF_CORNER)
set mode $::env(IWF_MODE)
set work $::env(IWF_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set label "$level $corner $mode"
set check check_lib
source $::env(PROJECT_DIR)/scripts/handoff/verdicts.tcl
source $::env(PROJECT_DIR)/scripts/handoff/netlist_ports.tcl

# Run one command, show what the timer said against it, and judge that
proc quiet_step {name command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set said [sta::redirect_string_end]
  set complaints [lsearch -all -inline -regexp [split $said \n] {^(Error|Warning)}]
  if {$status} {
    lappend complaints "Error: $result"
  }
  foreach line $complaints {
    puts "  $line"
  }
  judge $name [expr {![llength $complaints]}] "[llength $complaints] errors or warnings"
}

# Stop where an input is missing
foreach file [list $::env(IWF_LIB) $::env(IWF_SDC) $::env(IWF_NETLIST)] {
  if {![file readable $file]} {
    cannot_run lib_read "cannot read $file"
  }
}

# Read the model after the corner's buffers, which the constraints' driving cell names
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_*_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib $::env(IWF_EXTRA_LIBS) {
  read_liberty $lib
}
quiet_step lib_read [list read_liberty $::env(IWF_LIB)]
set cell [get_lib_cells -quiet ${level}_${mode}_$corner/$level]
if {![llength $cell]} {
  cannot_run lib_read "no cell $level in library ${level}_${mode}_$corner"
}

# Place the model as the one cell of a wrapper with the netlist's ports
set ports [netlist_ports $::env(IWF_NETLIST)]
set bits [netlist_bits $ports]
set wrapper [file join $work ${level}_wrapper.v]
write_wrapper $ports $level ${level}_wrapper $wrapper
read_verilog $wrapper
if {[catch {link_design ${level}_wrapper}] || ![llength [get_cells -quiet u_model]]} {
  cannot_run lib_ports "the model does not link into a wrapper with the netlist's ports"
}
set missing {}
foreach bit $bits {
  if {![llength [get_pins -quiet u_model/[lindex $bit 1]]]} {
    lappend missing [lindex $bit 1]
  }
}
judge lib_ports [expr {![llength $missing]}] "[expr {[llength $bits] - [llength $missing]}] of [llength $bits] netlist ports on the model[some $missing]"

# Take the ports that the mode holds constant from its constraints
set text [read [open $::env(IWF_SDC)]]
set lines [split [regsub -all {\\\n\s*} $text { }] \n]
set constant {}
foreach line $lines {
  if {[string match set_case_analysis* $line]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      lappend constant $name
    }
  }
}

# Check that every port has an arc of its own
# Ports that no cell inside the level uses carry none, and neither do the ports that the mode
# holds constant, because the model is written in that mode.
set unused [netlist_unused $bits $::env(IWF_NETLIST)]
puts "check_lib: [llength $unused] ports unused inside the level[some $unused]"
set bare {}
set live {}
foreach bit $bits {
  set name [lindex $bit 1]
  set pin [get_pins -quiet u_model/$name]
  if {![llength $pin] || $name in $unused} {
    continue
  }
  set arcs 0
  foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
    if {[$edge role] ne "wire"} {
      incr arcs
    }
  }
  if {$name in $constant} {
    if {$arcs} {
      lappend live $name
    }
  } elseif {!$arcs} {
    lappend bare $name
  }
}
judge lib_arcs [expr {![llength $bare]}] "[llength $bare] used ports without an arc[some $bare]"

# Check that the model was written in the mode
# A model written with a mode pin free keeps arcs at that pin.
judge lib_mode [expr {[llength $constant] && ![llength $live]}] \
  "[llength $live] of [llength $constant] ports held constant by the mode carry arcs[some $live]"

# Read the delivered constraints
# Their budgets count from registers inside the level, which the model hides, so the reference
# pins are taken off and each budget counts from the clock port. Constraints on other inner
# objects are left out.
set kept {}
set references 0
set inner 0
foreach line $lines {
  if {[string match current_design* $line]} {
    continue
  }
  incr references [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line]
  if {[regexp {get_(pins|cells|nets) } $line]} {
    incr inner
    continue
  }
  lappend kept $line
}
set sdc [file join $work $level.$corner.$mode.checked.sdc]
set out [open $sdc w]
puts $out [join $kept \n]
close $out
puts "check_lib: $references reference pins taken off the budgets, $inner constraints on inner objects left out"
quiet_step sdc_read [list read_sdc $sdc]

# Check that every port is constrained
# A port held by case analysis in this mode is a constant and is left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set loose {}
foreach bit $bits {
  lassign $bit direction name
  if {$name in $constant || $name in $clock_ports || $name in $unused} {
    continue
  }
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $name] -path_delay max]
  } else {
    set paths [find_timing_paths -to [get_ports $name] -path_delay max]
  }
  if {![llength $paths]} {
    lappend loose $name
  }
}
judge sdc_ports [expr {![llength $loose]}] "[llength $loose] unconstrained ports, [llength $clock_ports] clock ports, [llength $constant] held constant by the mode[some $loose]"

finish
