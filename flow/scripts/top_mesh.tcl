# Second supply mesh on M8 and M9 of the routed top
#
# The grid of the floorplan has its M8 and M9 straps at 21.6 um. There the current of the
# phase-state register files (9.6 mW each in 8.4 x 28 um) runs up to 10 um along M7 and M8 to
# the nearest crossing, and the static drop at them was 3.4%. With a strap between each two
# (10.8 um) it is about 2.1%. M8 and M9 carry no signal, so the straps go in after routing,
# where they change neither placement nor routing: a grid of 10.8 um at the floorplan led the
# placement repair, which weighs the rails' drop, to another placement that missed timing.
#
# Each new strap is a copy of a strap of the floorplan's grid, moved by IWF_MESH_STEP. Vias join
# it where it crosses a strap of its own net on the layer below or above, as the grid's own do,
# and each new M9 strap is a supply pin, like the others.

read_db $::env(IWF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round($::env(IWF_MESH_STEP) * $dbu)}]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

proc mesh_fail {text} {
  puts "top_mesh: FAIL $text"
  exit 1
}

# Boxes are lists {x0 y0 x1 y1}
proc overlaps {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}
}

# The crossing of a vertical strap and a horizontal one, if the one spans the other
proc crossing {vertical horizontal} {
  lassign $vertical vx0 vy0 vx1 vy1
  lassign $horizontal hx0 hy0 hx1 hy1
  if {$vx0 >= $hx0 && $vx1 <= $hx1 && $hy0 >= $vy0 && $hy1 <= $vy1} {
    return [list $vx0 $hy0 $vx1 $hy1]
  }
  return {}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swires [$net getSWires]
  if {[llength $swires] == 0} {
    mesh_fail "$name has no special wiring"
  }
  set swire [lindex $swires 0]
  set straps [dict create M7 {} M8 {} M9 {}]
  set all_other [dict create M8 {} M9 {}]
  set via78 ""
  set via89 ""
  foreach sw $swires {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || $via eq ""} {
          continue
        }
        set via_name [$via getName]
        if {$via78 eq "" && [string match via7_8_544_1600_* $via_name]} {
          set via78 $via
        }
        if {$via89 eq "" && [string match via8_9_1600_1600_* $via_name]} {
          set via89 $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $straps $layer] && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend straps $layer [box_of $box]
      }
    }
  }
  foreach layer {M7 M8 M9} {
    if {[llength [dict get $straps $layer]] == 0} {
      mesh_fail "$name has no $layer strap"
    }
  }
  if {$via78 eq "" || $via89 eq ""} {
    mesh_fail "$name has no M7-M8 or M8-M9 via of the grid to copy"
  }
  dict set straps_of $name $straps
  dict set vias_of $name [list $via78 $via89]
}

# Every M8 and M9 shape of both nets, which a new strap must keep clear of
set taken [dict create M8 {} M9 {}]
foreach name {VDD VSS} {
  foreach layer {M8 M9} {
    dict set taken $layer [concat [dict get $taken $layer] [dict get [dict get $straps_of $name] $layer]]
  }
}

# How far the M9 straps run up and the M8 straps run across
set reach_x 0
set reach_y 0
foreach box [dict get $taken M8] {
  set reach_x [expr {max($reach_x, [lindex $box 2])}]
}
foreach box [dict get $taken M9] {
  set reach_y [expr {max($reach_y, [lindex $box 3])}]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set straps [dict get $straps_of $name]
  lassign [dict get $vias_of $name] via78 via89

  # New straps: M8 runs horizontally and moves up, M9 runs vertically and moves right
  set new [dict create M8 {} M9 {}]
  foreach {layer dx dy} [list M8 0 $step M9 $step 0] {
    foreach box [dict get $straps $layer] {
      lassign $box x0 y0 x1 y1
      set moved [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
      # A new strap stays within the run of the straps that it crosses, so that it meets them
      lassign $moved mx0 my0 mx1 my1
      if {($dy && $my1 > $reach_y) || ($dx && $mx1 > $reach_x)} {
        continue
      }
      set clear 1
      foreach other [concat [dict get $taken $layer] [dict get $new $layer]] {
        if {[overlaps $moved $other]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend new $layer $moved
      }
    }
  }
  foreach layer {M8 M9} {
    dict set taken $layer [concat [dict get $taken $layer] [dict get $new $layer]]
  }

  foreach box [dict get $new M8] {
    odb::dbSBox_create $swire $m8 {*}$box STRIPE
  }
  foreach box [dict get $new M9] {
    odb::dbSBox_create $swire $m9 {*}$box STRIPE
  }

  # Vias where a new strap crosses a strap of its net
  set vias78 0
  set vias89 0
  foreach horizontal [dict get $new M8] {
    foreach vertical [dict get $straps M7] {
      set cross [crossing $vertical $horizontal]
      if {$cross ne ""} {
        lassign $cross x0 y0 x1 y1
        odb::dbSBox_create $swire $via78 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr vias78
      }
    }
  }
  set old_m8 [dict get $straps M8]
  set old_m9 [dict get $straps M9]
  set new_m8 [dict get $new M8]
  set new_m9 [dict get $new M9]
  set joined [dict create]
  foreach {horizontals verticals} [list $new_m8 $old_m9 $new_m8 $new_m9 $old_m8 $new_m9] {
    foreach horizontal $horizontals {
      foreach vertical $verticals {
        set cross [crossing $vertical $horizontal]
        if {$cross ne ""} {
          lassign $cross x0 y0 x1 y1
          odb::dbSBox_create $swire $via89 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
          incr vias89
          dict set joined $horizontal 1
          dict set joined $vertical 1
        }
      }
    }
  }
  foreach box [concat $new_m8 $new_m9] {
    if {![dict exists $joined $box]} {
      mesh_fail "$name: the new strap $box meets no strap of the other layer"
    }
  }

  # Each new M9 strap is a supply pin
  set ports [$net getBTerms]
  if {[llength $ports] == 0} {
    mesh_fail "$name has no supply port"
  }
  set pin [odb::dbBPin_create [lindex $ports 0]]
  foreach box $new_m9 {
    odb::dbBox_create $pin $m9 {*}$box
  }
  $pin setPlacementStatus FIRM

  set line "$name: [llength $new_m8] M8 straps added to [llength $old_m8], [llength $new_m9] M9 straps added to [llength $old_m9], $vias78 M7-M8 vias, $vias89 M8-M9 vias"
  puts "top_mesh: $line"
  if {[llength $new_m8] == 0 || [llength $new_m9] == 0 || $vias78 == 0 || $vias89 == 0} {
    mesh_fail "$name: no strap or via added"
  }
}

write_db $::env(IWF_ODB)
