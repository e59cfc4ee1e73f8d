# Channel partition constraints

# Pick the mode and the corner
# Sign-off names both. The flow runs with the scan pins free and several corners loaded, so it
# times the functional clocks and takes the largest hold budget of any corner.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(IWF_MODE)]} {
  set mode $::env(IWF_MODE)
}
set role fast
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(IWF_ROLE)]} {
  set role $::env(IWF_ROLE)
}
if {$mode ni {flow func shift}} {
  error "iwf_chan.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  create_clock -name core_clk -period 5000 [get_ports core_clk]
  create_clock -name line_clk -period 5000 [get_ports line_clk]
  set_clock_uncertainty -setup 150 [all_clocks]
} else {
  create_clock -name core_clk -period 678 [get_ports core_clk]
  create_clock -name line_clk -period 1176 [get_ports line_clk]
  set_clock_uncertainty -setup 20 [get_clocks core_clk]
  set_clock_uncertainty -setup 35 [get_clocks line_clk]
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
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# Line interface
set line_side [at_mean_arrival line_clk]
set_input_delay {*}$line_side -max 500 [get_ports line_data*]
set_input_delay {*}$line_side -min 0 [get_ports line_data*]

# Macro interface
# Outputs to the SRAMs carry a minimum delay, so that the macro hold is fixed inside the partition.
set core_side [at_mean_arrival core_clk]
set macro_hold [dict get {slow 41 typical 47 fast 50} $role]
set macro_outputs [get_ports {es_ce* es_we* es_addr* es_wdata* ps_ren ps_raddr* ps_wen ps_waddr* ps_wdata*}]
set_output_delay {*}$core_side -max 250 $macro_outputs
set_output_delay {*}$core_side -min -$macro_hold $macro_outputs

# The read select drives no macro. It must leave early, because the top's multiplexer and its
# select tree stand between it and es_rdata within the same cycle.
set_output_delay {*}$core_side -max 520 [get_ports es_rsel*]
set_output_delay {*}$core_side -min 0 [get_ports es_rsel*]
set_input_delay {*}$core_side -max 330 [get_ports es_rdata*]
set_input_delay {*}$core_side -max 280 [get_ports {ps_rdata0* ps_rdata1*}]
set_input_delay {*}$core_side -min 0 [get_ports {es_rdata* ps_rdata0* ps_rdata1*}]

# Merge interface
set_output_delay {*}$core_side -max 450 [get_ports {osu_data* osu_valid osu_first}]
set_output_delay {*}$core_side -min 0 [get_ports {osu_data* osu_valid osu_first}]
set_input_delay {*}$core_side -max 350 [get_ports {osu_ready ref_time*}]
set_input_delay {*}$core_side -min 0 [get_ports {osu_ready ref_time*}]

# Register ring
set_input_delay {*}$core_side -max 400 [get_ports {node_in_data* node_in_frame}]
set_input_delay {*}$core_side -min 0 [get_ports {node_in_data* node_in_frame}]
set_output_delay {*}$core_side -max 500 [get_ports {node_out_data* node_out_frame}]
set_output_delay {*}$core_side -min 0 [get_ports {node_out_data* node_out_frame}]

# Scan and resets
# The tester drives the scan pins and resets against the one shift clock, and the flow times
# them against the core clock, so that the timing views of the partition carry their checks.
# In the functional mode the scan pins are static and the resets asynchronous, so they only
# get a bound. Resets are bounded by 400 ps from the partition's pin, its share of the top's
# one core period. The top takes about 270 ps of it to reach the four partitions.
set reset_bound 400
set reset_ports [get_ports {core_rst_n line_rst_n}]
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
if {$mode eq "func"} {
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
  set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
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
  set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports

  # Hold the resets at least 60 ps from the pin
  # The bound turns their hold and removal checks into a minimum delay of 0 from the pin against
  # the capturing clock's whole insertion delay. In shift the tester drives them at the core
  # clock's mean arrival, and the line tree clocks the line domain's reset synchronizers about
  # 50 ps after that mean at FF, with 26 ps of removal time on top, which 60 ps from the pin
  # covers together with the removal time and the uncertainty that this check adds.
  set_min_delay 60 -ignore_clock_latency -from $reset_ports
}

# Clock crossings
# The line and core clocks are asynchronous. Gray pointers and handshake toggles cross through
# two-stage synchronizers, and the bound keeps the skew between bits under one core period.
# The flow's mode keeps the crossings' hold checks, which the clocks' common edge at time zero
# makes the same as in shift, where both clocks come from one source. The synchronizers and the
# scan inputs into line flops then hold in shift. A minimum delay in their place would also
# time the resets from the pin against the whole insertion delay of the line tree.
if {$mode ne "shift"} {
  set_max_delay 678 -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks core_clk]
  set_max_delay 678 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks line_clk]
}
if {$mode eq "func"} {
  set_false_path -hold -from [get_clocks line_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk]
}

