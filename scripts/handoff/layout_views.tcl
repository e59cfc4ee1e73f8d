# Hand-off layout views of a routed level

set level $::env(IWF_LEVEL)
set out $::env(IWF_OUT)
read_db $::env(IWF_ODB)

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$level.lef
puts "layout_views: $out/$level.lef"

# Netlists without and with supply pins
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v
puts "layout_views: $out/$level.v $out/$level.pg.v"

# Routed wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/$level.spef
puts "layout_views: $out/$level.spef"
