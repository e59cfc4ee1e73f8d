# Small picture of a placed or routed top for the README

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef $::env(IWF_EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(IWF_DEF)

# Draw at one micron a pixel, without the power grid
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IWF_IMAGE)
puts "draw_layout: $::env(IWF_IMAGE)"
