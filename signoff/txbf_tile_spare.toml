include = "signoff/txbf_tile.limits.toml"
name = "txbf_tile-spare"
design = "designs/txbf_tile_spare.json"

# Release 1.4: the low-power build's tile with spare cells in its base layers, built from
# release 1.3's sources, synthesis and constraints. The specification's limits bind unchanged.

[files]
synth = "build/txbf_tile_spare/synth/txbf_tile.v"
def = "build/txbf_tile_spare/final/txbf_tile.def"
gds = "build/txbf_tile_spare/final/txbf_tile.gds"

# one SDC, the mode chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/txbf_tile_lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf_tile_lp.sdc"]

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

# The tile is tested where it stands, through the top's bench, which instantiates the SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Bits 47 to 36 of the code chain are never forwarded, and the tile has no reset
# synchronizer for test_mode to bypass
[[allow]]
what = "unread_input"
names = ["code_in[36]", "code_in[37]", "code_in[38]", "code_in[39]", "code_in[40]", "code_in[41]",
         "code_in[42]", "code_in[43]", "code_in[44]", "code_in[45]", "code_in[46]", "code_in[47]",
         "test_mode"]
reason = "the code chain forwards bits 35 to 0 only, and test_mode has no load inside the tile"

# Faults of the registers that the low-power build holds in the cycles that nothing reads, in
# the tile's bus, element-beams, beam sums and quantizers, each planted in the patched copy of the sources and caught by the low-power checks

[[fault]]
name = "lowpower_sample_value_own_window"
build = "patch -d build/lowpower_13/src -p1 < lowpower/faults/sample_value_own_window.patch"
fails = "bench"

[[fault]]
name = "lowpower_segment_phase_early"
build = "patch -d build/lowpower_13/src -p1 < lowpower/faults/segment_phase_early.patch"
fails = "bench"

[[fault]]
name = "lowpower_tile_bus_stream_stop"
build = "patch -d build/lowpower_13/src -p1 < lowpower/faults/tile_bus_stream_stop.patch"
fails = "bench"

[[fault]]
name = "lowpower_pair_sum_late"
build = "patch -d build/lowpower_13/src -p1 < lowpower/faults/pair_sum_late.patch"
fails = "bench"

[[fault]]
name = "lowpower_sum_late"
build = "patch -d build/lowpower_13/src -p1 < lowpower/faults/sum_late.patch"
fails = "bench"

[[fault]]
name = "lowpower_quantizer_error_no_clear"
build = "patch -d build/lowpower_13/src -p1 < lowpower/faults/quantizer_error_no_clear.patch"
fails = "bench"

[[fault]]
name = "lowpower_quantizer_error_late"
build = "patch -d build/lowpower_13/src -p1 < lowpower/faults/quantizer_error_late.patch"
fails = "bench"

# Power on the workload run at the typical corner, at most 1.5% over release 1.3's 11.58 mW
[[goal]]
figure = "power_mw"
max = 11.75
