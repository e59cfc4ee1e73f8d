# Top pins

source $::env(FLOW_DIR)/scripts/pin_util.tcl
source $::env(FLOW_DIR)/scripts/top_geometry.tcl

# South edge: line and scan pins straight under each partition's own
proc under {x0 width fraction} {
  return [expr {$x0 + $fraction * $width}]
}
for {set channel 0} {$channel < 4} {incr channel} {
  set x0 [lindex $chan_x $channel]
  set first [expr {24 * $channel}]
  set last [expr {$first + 23}]
  place_pin_row south M5 [under $x0 $chan_width 0.013] [under $x0 $chan_width 0.12] \
    [ports_in_order [list "scan_in\[$last:$first\]"]]
  place_pin_row south M5 [under $x0 $chan_width 0.133] [under $x0 $chan_width 0.867] [ports_in_order [list \
    line${channel}_rst_n "line${channel}_data\[63:0\]" line${channel}_clk "line${channel}_data\[127:64\]"]]
  place_pin_row south M5 [under $x0 $chan_width 0.88] [under $x0 $chan_width 0.987] \
    [ports_in_order [list "scan_out\[$last:$first\]"]]
}

# North edge, centre column: OSU output, with clocks, resets, ring and top scan beside it
set centre_width [expr {$centre_east - $centre_west}]
place_pin_row north M5 [expr {$centre_west - 36.0}] [expr {$centre_west - 12.0}] [ports_in_order {
  scan_en scan_mode scan_in[107:96] scan_out[107:96]
}]
place_pin_row north M5 [expr {$centre_west - 12.0}] $centre_west [ports_in_order {
  ring_clk ring_rst_n ring_in_frame ring_in_data* ring_out_frame ring_out_data*
  ref_clk ref_rst_n core_rst_n core_clk
}]
place_pin_row north M5 [expr {$centre_west + 1.0}] [expr {$centre_east - 1.0}] [ports_in_order {
  osu_sof osu_valid osu_data*
}]

# West and east edges: pass-through bus across the strip
place_pin_row west M4 [expr {$strip_bottom + 1.0}] [expr {$die_top - 1.0}] [ports_in_order {
  xc_in_ctrl* xc_in_data[255:0] xc_clk xc_in_data[511:256]
}]
place_pin_row east M4 [expr {$strip_bottom + 1.0}] [expr {$die_top - 1.0}] [ports_in_order {
  xc_out_ctrl* xc_out_data*
}]

check_all_pins_placed
