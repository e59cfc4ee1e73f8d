include = "signoff/iwf.limits.toml"
design = "designs/iwf.json"

[files]
synth = "build/flow/iwf/synth/iwf.v"
def = "build/flow/iwf/iwf.final.def"
gds = "build/flow/iwf/iwf.final.gds"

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
lib = { slow = "build/flow/iwf_chan/views/iwf_chan_SS.lib", typical = "build/flow/iwf_chan/views/iwf_chan_TT.lib", fast = "build/flow/iwf_chan/views/iwf_chan_FF.lib" }
report = "build/signoff/iwf_chan/report.json"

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
