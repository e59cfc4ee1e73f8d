# Pin placement helpers

# Expand patterns and bus ranges such as es_addr[15:8] into port names, lowest bit first
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> base high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
      continue
    }
    if {[string first * $pattern] < 0} {
      lappend names $pattern
      continue
    }
    set found {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name]} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        if {$bit eq ""} {
          set bit -1
        }
        lappend found [list $base $bit $name]
      }
    }
    if {![llength $found]} {
      error "ports_in_order: no port matches $pattern"
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
      lappend names [lindex $entry 2]
    }
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "ports_in_order: no port $name"
    }
  }
  return $names
}

# Spread ports evenly along one edge between two offsets, on the layer's own tracks
proc place_pin_row {edge layer start end names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / $count}]
  if {$step < 2 * $pitch} {
    error "place_pin_row: $count pins do not fit between $start and $end on $layer"
  }
  switch $edge {
    north { set fixed [ord::dbu_to_microns [$die yMax]]; set origin [ord::dbu_to_microns [$die xMin]] }
    south { set fixed [ord::dbu_to_microns [$die yMin]]; set origin [ord::dbu_to_microns [$die xMin]] }
    east  { set fixed [ord::dbu_to_microns [$die xMax]]; set origin [ord::dbu_to_microns [$die yMin]] }
    west  { set fixed [ord::dbu_to_microns [$die xMin]]; set origin [ord::dbu_to_microns [$die yMin]] }
    default { error "place_pin_row: unknown edge $edge" }
  }
  set index 0
  foreach name $names {
    set along [expr {$origin + $start + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Stop where a port was left out of every row
proc check_all_pins_placed {} {
  set missing {}
  foreach term [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach pin [$term getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$term getName]
    }
  }
  if {[llength $missing]} {
    error "pins left unplaced: [lrange $missing 0 20]"
  }
}
