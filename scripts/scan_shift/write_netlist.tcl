# Placed netlist for the scan shift check

read_db $::env(IWF_ODB)
write_verilog $::env(IWF_NETLIST)
