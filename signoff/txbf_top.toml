include = "signoff/txbf_top.limits.toml"
design = "designs/txbf_top.json"
patience = 4

[files]
synth = "build/txbf_top/synth/txbf_top.v"
def = "build/txbf_top/final/txbf_top.def"
gds = "build/txbf_top/final/txbf_top.gds"

# one SDC, the mode chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/txbf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "txbf_tile"
lef = "build/txbf_tile/views/txbf_tile.lef"
gds = "build/txbf_tile/final/txbf_tile.gds"
lib = { slow = "build/txbf_tile/views/txbf_tile_slow.lib", typical = "build/txbf_tile/views/txbf_tile_typ.lib", fast = "build/txbf_tile/views/txbf_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "tile_scan_in*", "tile_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Drivers and loads of every port, and the budgets of the reset and scan ports
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10
