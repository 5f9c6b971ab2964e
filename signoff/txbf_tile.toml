include = "signoff/txbf_tile.limits.toml"
design = "designs/txbf_tile.json"

[files]
synth = "build/txbf_tile/synth/txbf_tile.v"
def = "build/txbf_tile/final/txbf_tile.def"
gds = "build/txbf_tile/final/txbf_tile.gds"

# one SDC, the mode chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/txbf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf_tile.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
