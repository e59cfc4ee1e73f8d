# Picture of the ECO in the routed partition

# Cell outlines only, so that the added cells stand out among the cells that stay

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_def $::env(IWF_DEF)
set block [ord::get_db_block]

# Find the cells that the ECO added
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] && ![string match eco1_FILLER_* $name]} {
    lappend added $name
  } elseif {[string match {u_line.u_config.lof_count*} $name] || [string match {u_line.u_config.in_frame_last*} $name]} {
    lappend added $name
  }
}
if {[llength $added] == 0} {
  error "draw_eco: no ECO cell in $::env(IWF_DEF)"
}

# Frame the added cells with a margin
set xs {}
set ys {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set x0 [expr {[tcl::mathfunc::min {*}$xs] - 4.0}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + 4.0}]
set y0 [expr {[tcl::mathfunc::min {*}$ys] - 4.0}]
set y1 [expr {[tcl::mathfunc::max {*}$ys] + 4.0}]
puts [format "draw_eco: %d added cells within %.1f %.1f to %.1f %.1f um" [llength $added] $x0 $y0 $x1 $y1]

proc draw {} {
  global added x0 y0 x1 y1
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false

  # Highlight the added cells over the routed layout
  foreach name $added {
    select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 0
  }
  save_image -area [list $x0 $y0 $x1 $y1] -width 800 $::env(IWF_IMAGE)
}
gui::show draw false
puts "draw_eco: $::env(IWF_IMAGE)"
