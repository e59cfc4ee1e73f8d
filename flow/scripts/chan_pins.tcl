# Partition pins

source $::env(FLOW_DIR)/scripts/pin_util.tcl

# Rows are laid out in shares of the partition width, so that the top can put its own line and
# scan pins straight under them.
set block [ord::get_db_block]
proc share {fraction} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  return [expr {$fraction * $width}]
}

# North edge, west end: ring input
place_pin_row north M5 [share 0.01] [share 0.04] [ports_in_order {node_in_frame node_in_data*}]

# North edge: first pin channel of the macro group
place_pin_row north M5 [share 0.10] [share 0.40] [ports_in_order {
  es_ce[0] es_we[0] es_addr[7:0] es_ce[1] es_we[1] es_addr[15:8]
  es_wdata[63:0] es_rdata[63:0]
}]

# North edge, centre: container beats, time, clock and reset
place_pin_row north M5 [share 0.40] [share 0.53] [ports_in_order {
  osu_data* osu_valid osu_first osu_ready core_rst_n core_clk ref_time*
}]

# North edge: second pin channel of the macro group
place_pin_row north M5 [share 0.53] [share 0.75] [ports_in_order {
  es_wdata[127:64] es_rdata[127:64] es_rsel*
  es_ce[2] es_we[2] es_addr[23:16] es_ce[3] es_we[3] es_addr[31:24]
}]

# North edge: phase-state column
place_pin_row north M5 [share 0.75] [share 0.96] [ports_in_order {
  ps_ren ps_raddr* ps_rdata0* ps_wen ps_waddr* ps_wdata0* ps_rdata1* ps_wdata1*
}]

# North edge, east end: ring output
place_pin_row north M5 [share 0.96] [share 0.99] [ports_in_order {node_out_frame node_out_data*}]

# South edge: scan inputs, line, scan outputs
place_pin_row south M5 [share 0.013] [share 0.12] [ports_in_order {scan_en scan_mode scan_in*}]
place_pin_row south M5 [share 0.133] [share 0.867] [ports_in_order {
  line_rst_n line_data[63:0] line_clk line_data[127:64]
}]
place_pin_row south M5 [share 0.88] [share 0.987] [ports_in_order {scan_out*}]

check_all_pins_placed
