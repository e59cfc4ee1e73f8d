# Ports of a level's netlist

# Return {direction name msb lsb} for each port of the netlist's first module, msb and lsb empty
# for a single bit
proc netlist_ports {netlist} {
  set in [open $netlist]
  set ports {}
  set seen_module 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      set seen_module 1
      continue
    }
    if {!$seen_module} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?(\S+?)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $in
  if {![llength $ports]} {
    error "netlist_ports: no port declarations in $netlist"
  }
  return $ports
}

# Expand bus ports into {direction bit} pairs
proc netlist_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      lappend bits [list $direction $name]
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set index $msb} {$index != $lsb + $step} {incr index $step} {
      lappend bits [list $direction "$name\[$index\]"]
    }
  }
  return $bits
}

# Write a module with the level's ports and one instance of the level as a cell
proc write_wrapper {ports cell module file} {
  set names [lmap port $ports { lindex $port 1 }]
  set out [open $file w]
  puts $out "module $module ([join $names {, }]);"
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      puts $out "  $direction $name;"
    } else {
      puts $out "  $direction \[$msb:$lsb\] $name;"
    }
  }
  puts $out "  $cell u_model ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
  puts $out "endmodule"
  close $out
}

# Return the port bits that no instance or assignment of the netlist uses
proc netlist_unused {bits netlist} {
  set in [open $netlist]
  set text [read $in]
  close $in
  set body [string range $text [string first ";\n" $text [string first "wire " $text]] end]
  set used {}
  foreach base [lsort -unique [lmap bit $bits { regsub {\[\d+\]$} [lindex $bit 1] {} }]] {
    set quoted [regsub -all {[][\\.$^*+?(){}|]} $base {\\&}]
    foreach {match index} [regexp -all -inline "\[(\\s\]${quoted}(\\\[\\d+\\\])?\[\\s),;\]" $body] {
      dict set used $base$index 1
    }
  }
  set unused {}
  foreach bit $bits {
    if {![dict exists $used [lindex $bit 1]]} {
      lappend unused [lindex $bit 1]
    }
  }
  return $unused
}
