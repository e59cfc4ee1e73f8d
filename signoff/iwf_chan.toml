include = "signoff/iwf_chan.limits.toml"
design = "designs/iwf_chan.json"

[files]
synth = "build/flow/iwf_chan/synth/iwf_chan.v"
def = "build/flow/iwf_chan/iwf_chan.final.def"
gds = "build/flow/iwf_chan/iwf_chan.final.gds"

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
