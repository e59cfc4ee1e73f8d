# Port timing of a level by port group

# Add one line a group to the report: the label, the group's name and direction, the worst setup
# and hold slack in ps (or none), the ports where they occur and the number of ports
proc port_slacks {groups file label} {
  set out [open $file a]
  foreach group $groups {
    lassign [split $group :] name direction patterns
    set ports [get_ports -quiet [split $patterns ,]]
    if {![llength $ports]} {
      error "port_slacks: no port matches $patterns"
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]
    set figures {}
    set places {}
    foreach delay {max min} {
      set worst ""
      set place -
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set place [get_full_name [get_property $path $end]]
        }
      }
      lappend figures [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
      lappend places $place
    }
    puts $out "$label $name $direction [join $figures { }] [join $places { }] [llength $ports]"
  }
  puts $out "port_slacks: $label [llength $groups] groups"
  close $out
}

# Write the constraints for a level's model
# The model hides the registers that the port budgets count from, so each budget takes the clock
# arrival at its reference register as a number. An input takes the launching arrival of its own
# side and an output the capturing arrival of the other side, as the timer does. An output under
# a maximum delay takes none for setup, because the timer counts no clock into that bound.
# Other constraints on inner objects are dropped.
proc model_constraints {resolved file} {
  set text [read [open $resolved]]
  set text [regsub -all {\\\n\s*} $text { }]
  set bounded {}
  foreach line [split $text \n] {
    if {[regexp {^set_max_delay .*-to (.*)$} $line -> targets]} {
      foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $targets] {
        dict set bounded $name 1
      }
    }
  }
  set kept {}
  set replaced 0
  set dropped 0
  foreach line [split $text \n] {
    if {[string match current_design* $line]} {
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
        $line -> command value before reference after]} {
      regexp {get_ports \{([^\}]*)\}} $after -> port
      set options " $before $after "
      set sides {}
      foreach side {-max -min} {
        if {[string first " $side " $options] >= 0} {
          lappend sides $side
        }
      }
      if {![llength $sides]} {
        set sides {-max -min}
        append options "-add_delay "
      }
      set options [string trim [regsub -all {\s-(max|min)(?=\s)} $options {}]]
      foreach side $sides {
        if {$command eq "set_input_delay"} {
          set arrival [get_property [get_pins $reference] arrival_[string range $side 1 end]_rise]
          set delay [expr {$value + $arrival}]
        } elseif {$side eq "-max" && [dict exists $bounded $port]} {
          set delay $value
        } else {
          set capture [dict get {-max min -min max} $side]
          set arrival [get_property [get_pins $reference] arrival_${capture}_rise]
          set delay [expr {$value - $arrival}]
        }
        lappend kept "$command [format %.4f $delay] $side $options"
      }
      incr replaced
      continue
    }
    if {[regexp {get_(pins|cells|nets) } $line]} {
      puts "model_constraints: dropped $line"
      incr dropped
      continue
    }
    lappend kept $line
  }
  set out [open $file w]
  puts $out [join $kept \n]
  close $out
  puts "model_constraints: $replaced budgets at their reference arrival, $dropped constraints on inner objects dropped"
}
