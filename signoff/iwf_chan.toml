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
