include = "signoff/iwf.limits.toml"
design = "designs/iwf.json"

[files]
synth = "build/flow/iwf/synth/iwf.v"
def = "build/flow/iwf/iwf.final.def"
gds = "build/flow/iwf/iwf.final.gds"

# runs beyond the bench list, which sign-off limits to twelve
[[extra_bench]]
top = "iwf_tb"
files = ["sim/fakeram_256x128.sv", "sim/fakeregfile_64x64.sv", "model/iwf_model_pkg.sv", "tb/iwf_tb.sv"]
plusargs = ["+test=store_cfg_in_container", "+test=map_fill_activation", "+test=cn_copy_in_reset", "+test=take_away", "+test=load_step", "+test=small_containers", "+test=store_cfg_race"]

# modes, by the SDC's own mode switch
[[mode]]
name = "func"
sdc = ["constraints/iwf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iwf.sdc"]

# SRAMs of the kit, with the project's simulation model of the register file
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# the hardened channel partition
[[macro]]
name = "iwf_chan"
lef = "build/flow/iwf_chan/views/iwf_chan.lef"
gds = "build/flow/iwf_chan/iwf_chan.final.gds"
lib = { slow = "build/flow/iwf_chan/views_routed/iwf_chan_SS.lib", typical = "build/flow/iwf_chan/views_routed/iwf_chan_TT.lib", fast = "build/flow/iwf_chan/views_routed/iwf_chan_FF.lib" }
report = "build/signoff/iwf_chan/report.json"

# resets: asserted at once, released through two stages in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_core_reset_ring.stage"]
modes = ["func"]
reason = "core reset synchronizers of the core and ring domains"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_ref_reset.stage", "u_ref_reset_core.stage"]
modes = ["func"]
reason = "reference reset synchronizers of the ref and core domains"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage", "u_ring_reset_core.stage"]
modes = ["func"]
reason = "ring reset synchronizers of the ring and core domains"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]", "u_ref_reset.stage[1]", "u_ring_reset.stage[1]"]
modes = ["func"]
reason = "a domain's synchronized reset is synchronized again into each peer domain of its crossings"

# raw resets that reach registers past the synchronizers, and partition reset pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ref_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset clears its synchronizer's stages at once, and registers reset from their output take the assertion synchronously on their next edge; the partitions synchronize core_rst_n in each of their own domains"

[[crossing]]
scheme = "other"
from = ["line*_rst_n"]
to = ["u_chan*.line_rst_n"]
modes = ["func"]
reason = "each line reset passes straight to its partition, which synchronizes it in its line and core domains"

# scan inputs are static outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_chan*.scan_in"]
reason = "scan inputs change only in the shift mode, with every clock from the tester"

# Gray count and handshake toggles, two stages each
[[crossing]]
scheme = "synchroniser"
from = ["u_ref_time.count_gray", "u_ring_master.acknowledge_toggle", "u_ring_master.request_toggle"]
reason = "Gray-coded reference count, and the toggles of the ring handshake"

# ring requests and answers held steady while their toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_ring_master.answer_data", "u_ring_master.answer_error"]
to = ["u_ring_master.ring_out_data"]
reason = "answer held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.request_data", "u_ring_master.request_command", "u_ring_master.request_address"]
reason = "request held from the request toggle until its acknowledge returns"

# lockup latches where a scan chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, inserted by the stitch where a chain passes from one clock domain to the next"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets in the shift mode: the functional ones, and the tester's scan pins and resets
[[timing.port]]
name = "line*_data*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "osu_*"
modes = ["shift"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "xc_in_*"
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "xc_out_*"
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.100]
