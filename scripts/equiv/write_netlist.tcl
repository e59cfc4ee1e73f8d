# Placed netlist

read_db $::env(IWF_ODB)
write_verilog $::env(IWF_NETLIST)
