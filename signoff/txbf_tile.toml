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

# Port budgets of the tile: the neighbour's register drives the abutted edge.
# The wire across the tile is paid on the side that crosses it, so the bus input
# and the code output get 5.05 ns and the other side 2.0 ns of the 7.05 ns.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bus_in_*"
modes = ["func"]
input_ns = [0.0, 5.05]

[[timing.port]]
name = "code_out*"
modes = ["func"]
output_ns = [0.0, 5.05]
