# Top outline: partitions, SRAM groups and the columns between them

# Partitions in a row along the south edge, above a band for the port buffers
set site_width 0.054
set row_height 0.27
proc on_grid {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}
set geometry_block [ord::get_db_block]
set chan_master [[ord::get_db] findMaster iwf_chan]
set chan_width [ord::dbu_to_microns [$chan_master getWidth]]
set chan_height [ord::dbu_to_microns [$chan_master getHeight]]
set chan_gap 10.0
set chan_y [on_grid 5.0 $row_height]

# Put each partition on a 0.432 um step, which is a whole number of sites and of M5 tracks
# (0.054 and 0.048 um), so that the partition's pins land on the top's tracks.
set chan_step 0.432
set chan_x {}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend chan_x [on_grid [expr {5.0 + $channel * ($chan_width + $chan_gap)}] $chan_step]
}
set strip_bottom [expr {$chan_y + $chan_height}]
set die_top [ord::dbu_to_microns [[$geometry_block getDieArea] yMax]]
set die_right [ord::dbu_to_microns [[$geometry_block getDieArea] xMax]]

# SRAM groups: two bank pairs across 12 um pin channels, and the phase-state column
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set column_master [[ord::get_db] findMaster fakeregfile_64x64]
set column_width [ord::dbu_to_microns [$column_master getWidth]]
set column_height [ord::dbu_to_microns [$column_master getHeight]]
set pin_channel 12.0
set pair_gap 4.0
set pair_width [expr {2 * $bank_width + $pin_channel}]
set group_width [expr {2 * $pair_width + 2 * $pair_gap + $column_width}]

# Groups 1 and 2 sit flush with the outer edges of their partitions, 0 and 3 are centred
set side_offset [expr {($chan_width - $group_width) / 2}]
set group_x [list \
  [on_grid [expr {[lindex $chan_x 0] + $side_offset}] $site_width] \
  [lindex $chan_x 1] \
  [on_grid [expr {[lindex $chan_x 2] + $chan_width - $group_width}] $site_width] \
  [on_grid [expr {[lindex $chan_x 3] + $side_offset}] $site_width]]
set group_east [lmap x $group_x { expr {$x + $group_width} }]
set centre_west [lindex $group_east 1]
set centre_east [lindex $group_x 2]
