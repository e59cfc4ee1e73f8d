# Partitions and SRAM groups

source $::env(FLOW_DIR)/scripts/top_geometry.tcl
set block [ord::get_db_block]

# Place an instance found by its hierarchical path, and fix it
# Synthesis flattens the wrappers and joins the levels with a dot.
proc place_fixed {path x y orientation} {
  set name [string map {/ .} $path]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "top_macros: no instance $path"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Partitions, all in R0
for {set channel 0} {$channel < 4} {incr channel} {
  place_fixed u_chan$channel [lindex $chan_x $channel] $chan_y R0
}

# Remove the rows of the plain channels between partitions
# Rows this short would hold no tap, so the channels carry wires only.
proc cut_rows {x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set left_edge [ord::microns_to_dbu $x0]
  set right_edge [ord::microns_to_dbu $x1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [ord::microns_to_dbu $y0] || [$box yMin] >= [ord::microns_to_dbu $y1]} {
      continue
    }
    if {[$box xMax] <= $left_edge || [$box xMin] >= $right_edge} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($left_edge - $row_x) / $spacing}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $spacing
    }
    set right_x [expr {$row_x + int(ceil(double($right_edge - $row_x) / $spacing)) * $spacing}]
    set right_sites [expr {($row_end - $right_x) / $spacing}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $spacing
    }
  }
}
for {set channel 0} {$channel < 3} {incr channel} {
  set left [expr {[lindex $chan_x $channel] + $chan_width}]
  set right [lindex $chan_x [expr {$channel + 1}]]
  cut_rows $left $right $chan_y $strip_bottom
}

# SRAM groups above their partitions
# Each pair of elastic-store banks faces across its pin channel, MY on the left and R0 on the
# right, and the phase-state column stands at the east end with its pins facing east.
# Put the SRAMs on a common multiple of the row height and the M4 pitch (2.16 um)
# Their pins are 24 nm high on M4. Only on that grid does an M4 track run through them, and the
# router found no access to any SRAM pin on the row grid alone.
set sram_grid 2.16
set bank_y [on_grid [expr {($strip_bottom + $die_top - $bank_height) / 2}] $sram_grid]
set column_gap 4.0
set column_y [on_grid [expr {($strip_bottom + $die_top) / 2 - $column_height - $column_gap / 2}] $sram_grid]
for {set channel 0} {$channel < 4} {incr channel} {
  set x0 [lindex $group_x $channel]
  for {set bank 0} {$bank < 4} {incr bank} {
    set pair_x [expr {$x0 + ($bank / 2) * ($pair_width + $pair_gap)}]
    if {$bank % 2 == 0} {
      place_fixed u_es_${channel}_$bank/u_ram [on_grid $pair_x $site_width] $bank_y MY
    } else {
      set x [expr {$pair_x + $bank_width + $pin_channel}]
      place_fixed u_es_${channel}_$bank/u_ram [on_grid $x $site_width] $bank_y R0
    }
  }
  set x [on_grid [expr {$x0 + 2 * ($pair_width + $pair_gap)}] $site_width]
  place_fixed u_ps_${channel}_0/u_ram $x $column_y MY
  set y [on_grid [expr {$column_y + $column_height + $column_gap}] $sram_grid]
  place_fixed u_ps_${channel}_1/u_ram $x $y MY
}

# Keep each pass-through stage in a box of its own
# The stages stand between groups 0 and 1, in the centre column and between groups 2 and 3, so
# that each of the four segments of the bus crosses one SRAM group and about 200 um. The stages
# hold registers only, and their boxes keep to the middle of the strip at half their area in
# cells, because no other cell may enter them. The merge, the reference time and the ring master
# are left free: synthesis names only registers after their module, so a box would hold their
# registers without their logic.
proc fence {name pattern x_middle y_middle width} {
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {![llength $members]} {
    error "top_macros: no instance matches $pattern for $name"
  }
  set height [expr {max(10.0, 2.0 * $area / $width)}]
  set x0 [expr {$x_middle - $width / 2}]
  set y0 [expr {$y_middle - $height / 2}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu [expr {$x0 + $width}]] [ord::microns_to_dbu [expr {$y0 + $height}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "top_macros: %s holds %d registers, %.0f um2, in %.1f %.1f %.1f %.1f" \
    $name [llength $members] $area $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}
set strip_middle [expr {($strip_bottom + $die_top) / 2}]
set stage_width 30.0
fence xc_stage1 {^u_xc_pipe\.stage1_} [expr {([lindex $group_east 0] + [lindex $group_x 1]) / 2}] \
  $strip_middle $stage_width
fence xc_stage2 {^u_xc_pipe\.stage2_} [expr {($centre_west + $centre_east) / 2}] \
  $strip_middle $stage_width
fence xc_stage3 {^u_xc_pipe\.stage3_} [expr {([lindex $group_east 2] + [lindex $group_x 3]) / 2}] \
  $strip_middle $stage_width
