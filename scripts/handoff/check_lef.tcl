# Read-back of a level's LEF abstract with the kit's technology

set level $::env(IWF_LEVEL)
set lef $::env(IWF_LEF)
set label $level
set check check_lef
source $::env(PROJECT_DIR)/scripts/handoff/verdicts.tcl
source $::env(PROJECT_DIR)/scripts/handoff/netlist_ports.tcl

# Stop where an input is missing
foreach file [list $::env(IWF_TECH_LEF) $lef $::env(IWF_DEF) $::env(IWF_NETLIST)] {
  if {![file readable $file]} {
    cannot_run lef_read "cannot read $file"
  }
}
if {[catch {read_lef $::env(IWF_TECH_LEF)} message] || [catch {read_lef $lef} message]} {
  cannot_run lef_read $message
}

# Find the macro
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  cannot_run lef_macro "$lef has no macro $level"
}
judge lef_macro [expr {[$master getType] eq "BLOCK"}] "$level is of class [$master getType]"

# Compare its size with the die of the routed DEF
set units 1000
set die {}
set in [open $::env(IWF_DEF)]
while {[gets $in line] >= 0} {
  regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    break
  }
  if {[string match COMPONENTS* $line]} {
    break
  }
}
close $in
if {![llength $die]} {
  cannot_run lef_size "no DIEAREA rectangle in $::env(IWF_DEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set step [expr {1.0 / $dbu}]
set fits [expr {abs([lindex $size 0] - [lindex $die 0]) < $step && abs([lindex $size 1] - [lindex $die 1]) < $step}]
judge lef_size $fits [format "macro %.3f x %.3f um, die %.3f x %.3f um" {*}$size {*}$die]

# Match the pins with the netlist's ports, supplies included
set pins {}
set bare {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set pins $name [string tolower [$mterm getIoType]]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    lappend bare $name
  }
}
set missing {}
set turned {}
set ports {}
foreach bit [netlist_bits [netlist_ports $::env(IWF_NETLIST)]] {
  lassign $bit direction name
  dict set ports $name $direction
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[dict get $pins $name] ne $direction} {
    lappend turned "$name ([dict get $pins $name], netlist $direction)"
  }
}
set extra {}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
judge lef_pins [expr {![llength $missing]}] "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] netlist ports have a pin[some $missing]"
judge lef_extra_pins [expr {![llength $extra]}] "[llength $extra] pins not in the netlist[some $extra]"
judge lef_directions [expr {![llength $turned]}] "[llength $turned] pins of another direction than their port[some $turned]"
judge lef_shapes [expr {![llength $bare]}] "[llength $bare] pins without a shape[some $bare]"
finish
