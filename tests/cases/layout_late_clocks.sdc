# Late clocks for the flat timing check

# Delay one leaf of partition 0's core clock by 800 ps
set leaf [lindex [lsort [get_cells -filter "ref_name =~ BUF*" u_chan0/clkbuf_leaf_*_core_clk]] 0]
set input [get_pins -of_objects $leaf -filter "direction == input"]
set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $input 800
puts "late clock: [get_full_name $input] 800 ps"

# Delay the clock of one elastic-store bank by 800 ps
set input [get_pins u_es_0_0.u_ram/clk]
set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $input 800
puts "late clock: [get_full_name $input] 800 ps"
