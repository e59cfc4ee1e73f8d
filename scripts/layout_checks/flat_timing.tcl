# Flat timing of the top with its partitions

set started [clock seconds]
set corner $::env(IWF_CORNER)
set mode $::env(IWF_MODE)
set report $::env(IWF_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7
file delete $report

# Check the inputs before the long reads
set top_spef $::env(IWF_TOP_SPEF)
set inputs [list $::env(IWF_TOP_NETLIST) $::env(IWF_CHAN_NETLIST) $::env(IWF_CHAN_SPEF)]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
set extra_sdc [expr {[info exists ::env(IWF_EXTRA_SDC)] ? $::env(IWF_EXTRA_SDC) : ""}]
if {$extra_sdc ne ""} {
  lappend inputs $extra_sdc
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: cannot read $file"
  }
}
puts "flat_timing: $mode mode at $corner"

# Read one corner, SRAMs included
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib] && ![string match *_250407* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Link the top over the partition's own netlist
# The hierarchy is kept, because the partition's parasitics are read below each instance.
read_verilog $::env(IWF_CHAN_NETLIST)
read_verilog $::env(IWF_TOP_NETLIST)
link_design -hier iwf

set out [open $report w]
puts $out "session $mode $corner"
foreach file $inputs {
  puts $out "input [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S -gmt 1] [file size $file] $file"
}
set partitions [lsort [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne "iwf_chan"} continue
  get_full_name $cell
}]]
puts $out "partitions $partitions"

# Annotate every level's extracted wires
if {$top_spef eq "none"} {
  puts $out "parasitics top none"
} else {
  read_spef $top_spef
  puts $out "parasitics top $top_spef"
}
foreach partition $partitions {
  read_spef -path $partition $::env(IWF_CHAN_SPEF)
  puts $out "parasitics $partition $::env(IWF_CHAN_SPEF)"
}
puts "flat_timing: [llength $partitions] partitions annotated after [expr {[clock seconds] - $started}] s"

# Constraints of the mode and corner, with the trees built
# The partitions are named, so that the port budgets of the top's own clocks count from the
# top's registers alone, as in the top's own timing.
set ::env(IWF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
set ::flat_partitions $partitions
read_sdc $::env(PROJECT_DIR)/constraints/iwf.sdc
set_propagated_clock [all_clocks]
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
  puts $out "extra_sdc $extra_sdc"
}

# Name the reference of each clock's port budgets
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set side [port_side $clock]
  set reference clock_pin
  if {[dict exists $side -reference_pin]} {
    set reference [get_full_name [dict get $side -reference_pin]]
  }
  puts $out "port_reference $clock $reference"
}

# Count the loaded nets that no parasitics reach
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  set unannotated unknown
}
puts $out "unannotated_drivers $unannotated"

# Worst slack and every failing end, with its clocks
puts "flat_timing: timing the design"
foreach {check delay} {setup max hold min} {
  puts $out [format "worst %s %.1f" $check [worst_slack -$delay]]
  set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  puts $out "failing $check [llength $paths]"
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $out [format "fail %s %.1f %s %s %s" $check [get_property $path slack] \
      [expr {$launch eq "" ? "none" : [get_name $launch]}] [expr {$capture eq "" ? "none" : [get_name $capture]}] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# Worst slack of each clock's path group
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
    if {[llength $worst]} {
      puts $out [format "clock_worst %s %s %.1f" $clock $check [get_property [lindex $worst 0] slack]]
    }
  }
}

# Clock arrival at every register, by clock
puts "flat_timing: clock arrivals after [expr {[clock seconds] - $started}] s"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    puts $out "arrival $name [get_property $pin arrival_max_rise] [get_full_name $pin]"
  }
}

# SRAM clock arrivals and the hold slack at every other input
set macros [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_64x64" *]
puts $out "macros [llength $macros]"
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      puts $out "sram_clock [get_property $pin arrival_max_rise] $name"
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF"} {
      puts $out "sram_input $slack $name"
      continue
    }

    # Name the driver of an untimed input, which must be a tie cell
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set source none
    if {[llength $drivers]} {
      set source [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
    }
    puts $out "sram_untimed $source $name"
  }
}

puts $out "end [expr {[clock seconds] - $started}]"
close $out
puts "flat_timing: $report written after [expr {[clock seconds] - $started}] s"
