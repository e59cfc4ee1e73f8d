# Patch synthesis: the partition's line clock, in ps
create_clock -name line_clk -period 1176 [get_ports line_clk]
set resets [get_ports {line_rst_n core_rst_n}]
set old_next [get_ports {rdata_old* error_old}]
set_output_delay 50 -clock line_clk [all_outputs]

# Registers of the partition arrive about 350 ps into the cycle, and the routed patch spends
# about 250 ps more on wires than synthesis counts, so the inputs are taken as late as that.
set_input_delay 600 -clock line_clk [delete_from_list [all_inputs] [concat [get_ports line_clk] $resets $old_next]]

# Keep the old next state one gate from the register
# The read data and error of the frozen logic arrive late, so they pass only the last gate.
set_input_delay 1020 -clock line_clk $old_next

# Keep the resets shallow
# The partition bounds every path from core_rst_n and line_rst_n to 400 ps from the pin, and
# the pin's copy near the patch arrives about 100 ps after it at the slow corner.
set_input_delay 0 -clock line_clk $resets
set_max_delay 200 -from $resets
