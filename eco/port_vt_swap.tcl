# Faster start registers at the outputs

# The hand-off models cannot give the credit for the clock path that the launching register
# shares with the reference register, so an output with less setup slack than that credit
# shows a miss through the model while the routed level meets it. The register behind such an
# output gets the kit's fastest threshold voltage. The flavours share one footprint, so
# placement and wires stay as they are.
set level $::env(IWF_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set margin $::env(IWF_PORT_MARGIN)

# Read the slow corner, with the SRAMs and partition views at the top
define_corners SS
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
      read_liberty -corner SS $lib
    }
  }
}
foreach lib $::env(IWF_EXTRA_LIBS) {
  read_liberty -corner SS [string map {@CORNER@ SS} $lib]
}
read_db $::env(IWF_ODB)

# Time the functional mode on the extracted wires
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$level.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Swap the register behind each output below the margin
set swapped 0
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $margin} {
    continue
  }
  set path [lindex [find_timing_paths -to $port -path_delay max] 0]
  set register [get_cells -of_objects [get_property $path startpoint]]
  set master [get_property $register ref_name]
  set faster [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
  if {$faster eq $master || [get_lib_cells -quiet */$faster] eq ""} {
    puts [format "port_vt_swap: %s %.1f ps, %s is %s already" [get_full_name $port] $slack \
      [get_full_name $register] $master]
    continue
  }
  replace_cell $register [get_lib_cells */$faster]
  incr swapped
  puts [format "port_vt_swap: %s %.1f ps, %s now %s" [get_full_name $port] $slack \
    [get_full_name $register] $faster]
}
puts "port_vt_swap: $swapped registers swapped below $margin ps"

# Report the outputs after the swap
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
    puts [format "port_vt_swap: %s still %.1f ps" [get_full_name $port] $slack]
  }
}
write_db $::env(IWF_OUT_ODB)
