# Port timing of a level through its Liberty model

set level $::env(IWF_LEVEL)
set corner $::env(IWF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(PROJECT_DIR)/scripts/handoff/netlist_ports.tcl
source $::env(PROJECT_DIR)/scripts/handoff/port_slacks.tcl

# Read the corner's buffers, the SRAMs and the model
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_*_${corner}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib $::env(IWF_EXTRA_LIBS) {
  read_liberty $lib
}
read_liberty $::env(IWF_LIB)

# Place the model in a wrapper and read the constraints of the routed session
set wrapper [file join $::env(IWF_WORK) ${level}_wrapper.v]
write_wrapper [netlist_ports $::env(IWF_NETLIST)] $level ${level}_wrapper $wrapper
read_verilog $wrapper
link_design ${level}_wrapper
read_sdc $::env(IWF_SDC)

file delete $::env(IWF_REPORT)
port_slacks $::env(IWF_GROUPS) $::env(IWF_REPORT) model
puts "model_ports: $::env(IWF_REPORT)"
