# Picture of the routed partition

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_def $::env(IWF_DEF)
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

proc draw {} {
  global width height
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false

  # Colour the registers of each block
  # Synthesis keeps the block's name on registers only, so the rest of the logic is not drawn at
  # this scale. The legend gives each group's colour as it comes out in the picture, where the GUI
  # blends it with the cells beneath.
  set y [expr {$height - 6.0}]
  foreach {module group color} {
    u_line 0 #5af200
    u_cross 1 #fefe00
    u_build 2 #40f8c0
    u_store 3 #f25a98
    u_loop 8 #feb700
    u_status 4 #f25a00
    u_node 12 #bfac3c
  } {
    set count [select -type Inst -name $module.* -highlight $group]
    if {$count == 0} {
      error "draw_partition: no register of $module"
    }
    puts "draw_partition: $module has $count registers"
    add_label -position [list [expr {$width + 4.0}] $y] -anchor "left center" -color $color -size 11 \
      "$module ($count)"
    set y [expr {$y - 9.0}]
  }

  save_image -area [list -2 -2 [expr {$width + 62.0}] [expr {$height + 2}]] -width 640 $::env(IWF_IMAGE)
}
gui::show draw false
puts "draw_partition: $::env(IWF_IMAGE)"
