include = "signoff/iwf_chan.limits.toml"
design = "designs/iwf_chan.json"

[files]
synth = "build/flow/iwf_chan/synth/iwf_chan.v"
def = "build/flow/iwf_chan/iwf_chan.final.def"
gds = "build/flow/iwf_chan/iwf_chan.final.gds"

# runs beyond the bench list, which sign-off limits to twelve
[[extra_bench]]
top = "iwf_tb"
files = ["rtl/lib/lib_es_bank.sv", "rtl/lib/lib_ps_bank.sv", "rtl/top/iwf.sv", "rtl/top/top_merge.sv", "rtl/top/top_ref_time.sv", "rtl/top/top_ring_master.sv", "rtl/top/top_xc_pipe.sv", "sim/fakeram_256x128.sv", "sim/fakeregfile_64x64.sv", "model/iwf_model_pkg.sv", "tb/iwf_tb.sv"]
plusargs = ["+test=store_cfg_in_container", "+test=map_fill_activation", "+test=cn_copy_in_reset", "+test=take_away", "+test=load_step", "+test=small_containers", "+test=store_cfg_race"]

# the same bench behind a merge that lowers ready at random beats, since the real one stalls a partition
# only at a quad boundary and never leaves beat 11 in its spare register, and which holds a container
# across two ring accesses on request
[[extra_bench]]
top = "iwf_tb"
files = ["rtl/lib/lib_es_bank.sv", "rtl/lib/lib_ps_bank.sv", "rtl/top/iwf.sv", "tb/iwf_merge_stall.sv", "rtl/top/top_ref_time.sv", "rtl/top/top_ring_master.sv", "rtl/top/top_xc_pipe.sv", "sim/fakeram_256x128.sv", "sim/fakeregfile_64x64.sv", "model/iwf_model_pkg.sv", "tb/iwf_tb.sv"]
plusargs = ["+test=load_step", "+test=store_cfg_held"]

# modes, by the SDC's own mode switch
[[mode]]
name = "func"
sdc = ["constraints/iwf_chan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwf_chan.sdc"]

# scan chains are stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the rate word of ps0 is written on every visit and never read back
[[allow]]
what = "unread_input"
names = ["ps_rdata0[0]", "ps_rdata0[1]", "ps_rdata0[2]", "ps_rdata0[3]", "ps_rdata0[4]", "ps_rdata0[5]", "ps_rdata0[6]", "ps_rdata0[7]", "ps_rdata0[8]", "ps_rdata0[9]", "ps_rdata0[10]", "ps_rdata0[11]", "ps_rdata0[12]", "ps_rdata0[13]", "ps_rdata0[14]", "ps_rdata0[15]", "ps_rdata0[16]", "ps_rdata0[17]", "ps_rdata0[18]", "ps_rdata0[19]", "ps_rdata0[20]", "ps_rdata0[21]", "ps_rdata0[22]", "ps_rdata0[23]", "ps_rdata0[24]", "ps_rdata0[25]", "ps_rdata0[26]", "ps_rdata0[27]", "ps_rdata0[28]", "ps_rdata0[29]", "ps_rdata0[30]", "ps_rdata0[31]"]
reason = "bits 31 to 0 of phase-state word ps0 hold the rate r, which each visit recomputes from the filtered fill and only writes"

# lockup latches where a scan chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, inserted by the stitch where a chain passes from one clock domain to the next"

# resets: asserted at once, released through two stages in each domain
[[crossing]]
scheme = "reset"
from = ["line_rst_n"]
to = ["u_line_reset.stage", "u_line_reset_core.stage"]
modes = ["func"]
reason = "line reset synchronizers of the line and core domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_core_reset_line.stage"]
modes = ["func"]
reason = "core reset synchronizers of the core and line domains"

# the assertion passes the synchronizer's clear, and registers take it on their own next edge
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n clears the synchronizer stages at once, and registers reset from their output take the assertion synchronously on their next edge; one register may take it a cycle before another, which is harmless while the whole domain is being cleared"

# Gray pointers and request toggles, two stages each
[[crossing]]
scheme = "synchroniser"
from = ["u_cross.read_gray", "u_cross.write_gray", "u_line.u_config.cfg_ack_toggle", "u_node.request", "u_status.acknowledge", "u_status.request"]
reason = "Gray-coded FIFO pointers of the line-to-core crossing, and the toggles of the configuration and status handshakes"

# data held steady while a toggle or pointer crosses
[[crossing]]
scheme = "qualified"
from = ["u_cross.g_lane[*].g_slot[*].entry"]
to = ["u_cross.word_data", "u_cross.word_service"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status.held_cn", "u_status.held_service"]
to = ["u_status.cn_copy"]
reason = "status word held from the request toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_line.u_config.cfg_err", "u_line.u_config.cfg_rdata"]
to = ["u_node.result_data", "u_node.result_error"]
reason = "configuration read data and error, held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_node.cfg_write", "u_node.cfg_wdata", "u_node.cfg_addr"]
to = ["u_line.u_config.access_write", "u_line.u_config.access_data", "u_line.u_config.access_addr"]
reason = "configuration access held from the request toggle until its acknowledge returns"

# port budgets of the partition, derived from the top's in doc/implementation.rst
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "line_data*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "es_rdata*"
input_ns = [0.0, 0.330]

[[timing.port]]
name = "ps_rdata*"
input_ns = [0.0, 0.280]

[[timing.port]]
name = "osu_ready"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "ref_time*"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "node_in_*"
input_ns = [0.0, 0.400]

# outputs to the SRAMs carry the macro hold as a minimum delay (41, 47 and 50 ps at SS, TT and FF)
[[timing.port]]
name = "es_rsel*"
output_ns = [0.0, 0.520]

[[timing.port]]
name = "es_*"
output_ns = [-0.041, 0.250]

[[timing.port]]
name = "ps_*"
output_ns = [-0.041, 0.250]

[[timing.port]]
name = "osu_*"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "node_out_*"
output_ns = [0.0, 0.500]

# the tester drives scan pins and resets against the one shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.100]
