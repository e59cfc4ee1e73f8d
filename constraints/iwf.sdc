# Top constraints

# Pick the mode
# The flow runs with the scan pins free and times the functional clocks.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(IWF_MODE)]} {
  set mode $::env(IWF_MODE)
}
if {$mode ni {flow func shift}} {
  error "iwf.sdc: unknown mode $mode"
}

# Pick the corner
# Sign-off and the timing reports name one. The flow loads the slow and the fast corner at once,
# so it takes the slow corner's figures, which give the shortest bounds below.
set role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(IWF_ROLE)]} {
  set role $::env(IWF_ROLE)
}

# Clocks
set line_clocks {line0_clk line1_clk line2_clk line3_clk}
if {$mode eq "shift"} {
  foreach clock [concat core_clk $line_clocks xc_clk ref_clk ring_clk] {
    create_clock -name $clock -period 5000 [get_ports $clock]
  }
  set_clock_uncertainty -setup 150 [all_clocks]
} else {
  create_clock -name core_clk -period 678 [get_ports core_clk]
  foreach clock $line_clocks {
    create_clock -name $clock -period 1176 [get_ports $clock]
  }
  create_clock -name xc_clk -period 800 [get_ports xc_clk]
  create_clock -name ref_clk -period 6400 [get_ports ref_clk]
  create_clock -name ring_clk -period 8000 [get_ports ring_clk]
  set_clock_uncertainty -setup 20 [get_clocks core_clk]
  set_clock_uncertainty -setup 35 [get_clocks $line_clocks]
  set_clock_uncertainty -setup 24 [get_clocks xc_clk]
  set_clock_uncertainty -setup 192 [get_clocks ref_clk]
  set_clock_uncertainty -setup 240 [get_clocks ring_clk]
}
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# The flow leaves both free, so that the scan paths get their own hold repair.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
# The SRAM views are typical only, so they carry 10% in place of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# Reference of the port budgets
# A budget counts from the mean clock arrival at the registers of its clock. The top's own
# analysis reads the partitions as timing views, so it finds only the top's registers, and a
# line clock, which has none at the top, counts from its edge at the port. Timed flat, the
# partitions' registers would join the mean and move the reference into a partition. The flat
# check therefore names the partitions in flat_partitions, and port_side leaves their registers
# out, so that both analyses take the same reference.
proc port_side {clock} {
  if {![info exists ::flat_partitions]} {
    return [at_mean_arrival $clock]
  }
  set own {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      if {[lindex [split [get_full_name $pin] /] 0] ni $::flat_partitions} {
        dict set own $corner $pin $time
      }
    }
  }
  if {![dict size $own]} {
    return [list -clock $clock]
  }
  set gaps {}
  dict for {corner pins} $own {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  set ranked [lmap {pin gap} $gaps { list [tcl::mathfunc::max {*}$gap] [get_full_name $pin] $pin }]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# Line inputs
foreach clock $line_clocks {
  regexp {line(\d)_clk} $clock -> channel
  set outside [port_side $clock]
  set_input_delay {*}$outside -max 470 [get_ports line${channel}_data*]
  set_input_delay {*}$outside -min 0 [get_ports line${channel}_data*]
}

# OSU output
set core_side [port_side core_clk]
set_output_delay {*}$core_side -max 340 [get_ports osu_*]
set_output_delay {*}$core_side -min 0 [get_ports osu_*]

# Pass-through bus
set xc_side [port_side xc_clk]
set_input_delay {*}$xc_side -max 360 [get_ports xc_in_*]
set_input_delay {*}$xc_side -min 0 [get_ports xc_in_*]
set_output_delay {*}$xc_side -max 360 [get_ports xc_out_*]
set_output_delay {*}$xc_side -min 0 [get_ports xc_out_*]

# Register ring
set ring_side [port_side ring_clk]
set_input_delay {*}$ring_side -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# Scan and resets
# The tester drives the scan pins and resets against the one shift clock, and the flow times
# them against the core clock, so that the timing views of the partition carry their checks.
# In the functional mode the scan pins are static and the resets asynchronous, so they only
# get a bound. Resets are bounded by one core period from the pin. Of it the partitions take
# 400 ps behind their own reset pins, which leaves the top about 270 ps to reach them.
set reset_bound 678
set reset_ports [get_ports {core_rst_n ref_rst_n ring_rst_n line*_rst_n}]

# Shorten the bound at the partitions' reset pins
# A partition's timing view folds the insertion delay of its own tree into the checks at its reset
# pins, where -ignore_clock_latency cannot take it out. Timed by the views, the bound at those
# pins is therefore shortened by the mean insertion delay of the partition's core and line trees
# (in ps for each corner, measured on the routed partition), so that it equals the bound on the
# partition's registers in flat timing. The partition's routed views measure both again and stop
# when either has moved by more than 2 ps.
set core_insertion {slow 211 typical 150 fast 117}
set line_insertion {slow 279 typical 200 fast 155}
proc bound_resets {ports bound core_cut line_cut} {
  set_max_delay $bound -ignore_clock_latency -from $ports
  if {[info exists ::flat_partitions] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set_max_delay [expr {$bound - $core_cut}] -ignore_clock_latency -from $ports -to [get_pins u_chan*/core_rst_n] \
    -comment "reset bound less the partition's own core clock insertion"
  set_max_delay [expr {$bound - $line_cut}] -ignore_clock_latency -from $ports -to [get_pins u_chan*/line_rst_n] \
    -comment "reset bound less the partition's own line clock insertion"
}
set core_cut [dict get $core_insertion $role]
set line_cut [dict get $line_insertion $role]
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
if {$mode eq "func"} {
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
  # Bound the asynchronous resets from the pin
  bound_resets $reset_ports $reset_bound $core_cut $line_cut
  set_false_path -hold -from $reset_ports
} elseif {$mode eq "shift"} {
  set_input_delay {*}$core_side -max 100 [concat $test_inputs $reset_ports]
  set_input_delay {*}$core_side -min 0 [concat $test_inputs $reset_ports]
  set_output_delay {*}$core_side -max 100 [get_ports scan_out*]
  set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
} else {
  set_input_delay {*}$core_side -max 100 $test_inputs
  set_input_delay {*}$core_side -min 0 $test_inputs
  # The resets count from the pin, as in the functional mode. Counted from the mean clock arrival,
  # they would lose the whole insertion delay of the tree from their bound.
  set_input_delay -clock core_clk 0 $reset_ports
  set_output_delay {*}$core_side -max 100 [get_ports scan_out*]
  set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

  # Bound the scan pins by the shift period and the resets as in the functional mode
  # The scan pins change only in shift, at 200 MHz. Timed in one core period, or as crossings,
  # they ask for enable and scan trees that no mode needs. The resets keep their bound on every
  # path, the synchronizer bypass included, because synthesis merges the bypass into the logic
  # behind it and case analysis cannot take those paths out of the partition's views.
  set_max_delay 5000 -from $test_inputs
  set_max_delay 5000 -to [get_ports scan_out*]
  # Bound the resets from the pin as in the functional mode
  bound_resets $reset_ports $reset_bound $core_cut $line_cut

  # Hold the resets at least 20 ps from the pin
  # The bound turns their hold and removal checks into a minimum delay of 0 from the pin against
  # the capturing clock's whole insertion delay. In shift the tester drives them at the core
  # clock's mean arrival, where the top's reset synchronizers are clocked, so a small margin
  # besides the removal time and the uncertainty covers shift.
  set_min_delay 20 -ignore_clock_latency -from $reset_ports

  # Leave the partitions' reset pins to shift
  # A partition's view checks hold at its reset pins against its clock pin, so the minimum
  # delay there counts the whole insertion delay of core_clk at the pin after all: the flow put
  # seven hold buffers, 200 ps, on each reset into a partition (run top-9), which then missed
  # the reset bound flat by 61 ps. The shift mode, timed from the tester's edge at the mean
  # arrival, checks hold at these pins, and each partition holds its resets 60 ps behind them.
  set_false_path -hold -from $reset_ports -to [get_pins -quiet {u_chan*/core_rst_n u_chan*/line_rst_n}]
}

# Clock crossings
# The Gray count of the reference time and the ring handshake cross through two-stage
# synchronizers, and the bound keeps the skew between bits under one core period. The reference
# and ring flops share one scan chain with the core flops, so the chain crosses from core to ref
# and on to ring through lockup latches.
# The flow's mode keeps the hold checks of the crossings, which the clocks' common edge at time
# zero makes the same as in shift, where every clock comes from one source. The synchronizers,
# the chain, the scan outputs and the reset of the reference time's core side then hold in shift.
if {$mode ne "shift"} {
  foreach {launch capture} {ref_clk core_clk ring_clk core_clk core_clk ring_clk core_clk ref_clk ref_clk ring_clk} {
    set_max_delay 678 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    if {$mode eq "func"} {
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
