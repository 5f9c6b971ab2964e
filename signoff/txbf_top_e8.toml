include = "signoff/txbf_top.limits.toml"
name = "txbf_top-e8"
design = "designs/txbf_top_e8.json"

# Release 1.6: the E8 derivative, release 1.5's function with eight events per delay table on
# 512x32 SRAMs, built anew from synthesis in release 1.0's die with release 1.0's pins, with
# release 1.4's tile through its views. The specification's limits bind unchanged.
patience = 4

[files]
synth = "build/txbf_top_e8/synth/txbf_top.v"
def = "build/txbf_top_e8/final/txbf_top.def"
gds = "build/txbf_top_e8/final/txbf_top.gds"

# one SDC, the mode chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/txbf_top_lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf_top_lp.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "txbf_tile"
lef = "build/txbf_tile_spare/views/txbf_tile.lef"
gds = "build/txbf_tile_spare/final/txbf_tile.gds"
lib = { slow = "build/txbf_tile_spare/views/txbf_tile_slow.lib", typical = "build/txbf_tile_spare/views/txbf_tile_typ.lib", fast = "build/txbf_tile_spare/views/txbf_tile_fast.lib" }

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

# AHB-Lite inputs that the slave accepts and ignores, as the interface document states, and
# the low bit of HTRANS, since a transfer is active whenever bit 1 is set (NONSEQ or SEQ)
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hmastlock",
         "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "burst, protection and lock carry nothing that a single-transfer register slave uses, and HTRANS[1] alone marks a transfer"

# Clock domain crossings, as the specification's table of crossings gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_access.acknowledge"]
reason = "request and acknowledge of the transfer handshake, each through a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_q", "u_core_reset_sync.second_q", "u_ahb.u_core_reset_sync.first_q", "u_ahb.u_core_reset_sync.second_q"]
reason = "the core reset asserts asynchronously and is released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_access.u_fabric_reset_sync.first_q", "u_access.u_fabric_reset_sync.second_q"]
reason = "the fabric reset enters the core domain through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_address", "u_ahb.held_write", "u_ahb.held_wdata"]
to = ["u_access.address_q", "u_access.write_q", "u_access.wdata_q"]
reason = "held stable from before the request until the acknowledge returns, and sampled on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_access.response_data", "u_access.response_error"]
to = ["u_ahb.ahb_hrdata", "u_ahb.error_q", "u_ahb.ready_q", "u_ahb.state_q"]
reason = "held from before the acknowledge until the next transfer, and sampled on the synchronized acknowledge"

# Faults of the element mask's logic, each caught by the testbench's element_mask run. Each is
# planted in the derivative's patched copy of the sources, which make e8-src writes. The
# read-back fault takes a copy with the derivative's STATUS line as context.
[[fault]]
name = "element_mask_copy_at_setup_start"
build = "patch -d build/e8_16/src -p1 < eco/faults/element_mask_copy_at_setup_start.patch"
fails = "bench"

[[fault]]
name = "element_mask_code_zero"
build = "patch -d build/e8_16/src -p1 < eco/faults/element_mask_code_zero.patch"
fails = "bench"

[[fault]]
name = "element_mask_error_decode"
build = "patch -d build/e8_16/src -p1 < eco/faults/element_mask_error_decode.patch"
fails = "bench"

# The low-power build gates the mask register from its write enable, where release 1.1 held it
# by a feedback multiplexer, so this fault is planted by a copy made for the gated register
[[fault]]
name = "element_mask_fabric_reset"
build = "patch -d build/e8_16/src -p1 < lowpower/faults/element_mask_fabric_reset.patch"
fails = "bench"

[[fault]]
name = "element_mask_readback"
build = "patch -d build/e8_16/src -p1 < e8/faults/element_mask_readback_e8.patch"
fails = "bench"

# Faults of the registers that the low-power build holds in the cycles that nothing reads, in
# the feeder, each planted in the patched copy of the sources and caught by the low-power checks

[[fault]]
name = "lowpower_feeder_bus_config"
build = "patch -d build/e8_16/src -p1 < lowpower/faults/feeder_bus_config.patch"
fails = "bench"

[[fault]]
name = "lowpower_meta_strobes_only"
build = "patch -d build/e8_16/src -p1 < lowpower/faults/meta_strobes_only.patch"
fails = "bench"

[[fault]]
name = "lowpower_schedule_round_stage"
build = "patch -d build/e8_16/src -p1 < lowpower/faults/schedule_round_stage.patch"
fails = "bench"

[[fault]]
name = "lowpower_schedule_entry_late"
build = "patch -d build/e8_16/src -p1 < lowpower/faults/schedule_entry_late.patch"
fails = "bench"

# Faults of the overrun flag, each caught by the testbench. The wrong-bit fault takes a copy
# with the derivative's STATUS line as context, since the three-bit event changes its padding.
[[fault]]
name = "overrun_clear_lost"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_clear_lost.patch"
fails = "bench"

[[fault]]
name = "overrun_drain_ignored"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_drain_ignored.patch"
fails = "bench"

[[fault]]
name = "overrun_drain_short"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_drain_short.patch"
fails = "bench"

[[fault]]
name = "overrun_late"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_late.patch"
fails = "bench"

[[fault]]
name = "overrun_memory_reads"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_memory_reads.patch"
fails = "bench"

[[fault]]
name = "overrun_needs_enable"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_needs_enable.patch"
fails = "bench"

[[fault]]
name = "overrun_no_core_reset"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_no_core_reset.patch"
fails = "bench"

[[fault]]
name = "overrun_read_not_held"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_read_not_held.patch"
fails = "bench"

[[fault]]
name = "overrun_set_over_clear"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_set_over_clear.patch"
fails = "bench"

[[fault]]
name = "overrun_set_while_armed"
build = "patch -d build/e8_16/src -p1 < eco/faults/overrun_set_while_armed.patch"
fails = "bench"

[[fault]]
name = "overrun_wrong_bit"
build = "patch -d build/e8_16/src -p1 < e8/faults/overrun_wrong_bit_e8.patch"
fails = "bench"

# Faults of the derivative's change, each caught by the testbench's table_events run (the
# slave's decode also by the ahb_access run)
[[fault]]
name = "e8_event_counter_wrap_4"
build = "patch -d build/e8_16/src -p1 < e8/faults/event_counter_wrap_4.patch"
fails = "bench"

[[fault]]
name = "e8_feeder_table_address_bit8"
build = "patch -d build/e8_16/src -p1 < e8/faults/feeder_table_address_bit8.patch"
fails = "bench"

[[fault]]
name = "e8_table1_at_2400"
build = "patch -d build/e8_16/src -p1 < e8/faults/table1_at_2400.patch"
fails = "bench"

[[fault]]
name = "e8_status_event_bit10_zero"
build = "patch -d build/e8_16/src -p1 < e8/faults/status_event_bit10_zero.patch"
fails = "bench"

[[fault]]
name = "e8_access_address_bit8"
build = "patch -d build/e8_16/src -p1 < e8/faults/access_address_bit8.patch"
fails = "bench"

[[fault]]
name = "e8_events_two_bits"
build = "patch -d build/e8_16/src -p1 < e8/faults/events_two_bits.patch"
fails = "bench"

[[fault]]
name = "e8_slave_map_2800_error"
build = "patch -d build/e8_16/src -p1 < e8/faults/slave_map_2800_error.patch"
fails = "bench"

# Power of the block on the workload run at the typical corner, each tile counted at its own
# run's power, at most 1% over release 1.5's 54.31 mW
[[goal]]
figure = "power_mw"
max = 54.85
