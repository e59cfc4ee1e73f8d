# Synthesis of one level

set top $::env(IWF_TOP)
set out_dir $::env(IWF_SYNTH_DIR)
file mkdir $out_dir

# Read the slow corner, cells first and macros last
set_thread_count $::env(IWF_THREADS)
foreach lib $::env(IWF_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(IWF_MACRO_LIBS) {
  read_liberty $lib
}

# Keep out cells that scan or routing cannot take
# DFFHQx4 has no scan twin, and SDF, ICG and latch cells are placed only by the RTL or the scan script.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DHL* DLL*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build register files and FIFOs of the RTL as flops
set_memory_limit 262144

# Read the design
set rtl_args [list -top $top]
foreach parameter $::env(IWF_PARAMS) {
  lappend rtl_args -parameter $parameter
}
foreach box $::env(IWF_BLACKBOXES) {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$::env(IWF_RTL)

# Read the constraints of the flow
read_sdc -read_dir /opt/signoff $::env(IWF_SDC)

# Build and report
synthesize -effort medium
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v
report_results
