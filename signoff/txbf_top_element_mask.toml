include = "signoff/txbf_top.limits.toml"
name = "txbf_top-element_mask"
design = "build/txbf_top_element_mask/src/designs/txbf_top_element_mask.json"
patience = 4

# Release 1.1: the element mask as a functional change on the routed top of release 1.0,
# built by the element mask stages of the Makefile
[files]
synth = "build/txbf_top_element_mask/synth/txbf_top.v"
def = "build/txbf_top_element_mask/final/txbf_top.def"
gds = "build/txbf_top_element_mask/final/txbf_top.gds"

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

# Size of the change: about 300 cells of the patched cones (32 flops, about 210 gates and 55
# ties) and up to 150 repair buffers added, and about 35 gates that the cones replace removed.
# Fillers are no start cells of the frozen check. No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 40

# Faults of the change's own logic, each caught by the testbench's element_mask run. Each is
# planted in the patched copy of the sources, which make eco-src writes.
[[fault]]
name = "element_mask_copy_at_setup_start"
build = "patch -d build/txbf_top_element_mask/src -p1 < eco/faults/element_mask_copy_at_setup_start.patch"
fails = "bench"

[[fault]]
name = "element_mask_code_zero"
build = "patch -d build/txbf_top_element_mask/src -p1 < eco/faults/element_mask_code_zero.patch"
fails = "bench"

[[fault]]
name = "element_mask_error_decode"
build = "patch -d build/txbf_top_element_mask/src -p1 < eco/faults/element_mask_error_decode.patch"
fails = "bench"

[[fault]]
name = "element_mask_fabric_reset"
build = "patch -d build/txbf_top_element_mask/src -p1 < eco/faults/element_mask_fabric_reset.patch"
fails = "bench"

[[fault]]
name = "element_mask_readback"
build = "patch -d build/txbf_top_element_mask/src -p1 < eco/faults/element_mask_readback.patch"
fails = "bench"

# frozen: written by flow/eco_except.py from the change record; do not edit
[frozen]
start = "build/txbf_top/final/txbf_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the element mask change hangs its 32 new registers on leaf nets of the core tree, and its patched cones replace the read-back multiplexer gates and code register input inverters named here; its other new cells (named eco_*) and the fillers it moves are no start cells that these checks keep"
except = [
  # the 32 registers of the change, new sinks of the core tree
  "mask_copy*",
  "u_registers.element_mask*",
  # 34 gates replaced by the patched cones
  '_05478_',
  '_05482_',
  '_05483_',
  '_05540_',
  '_05541_',
  '_05542_',
  '_05543_',
  '_05695_',
  '_05697_',
  '_05698_',
  '_05710_',
  '_05712_',
  '_05713_',
  '_05741_',
  '_05743_',
  '_05744_',
  '_05787_',
  '_05788_',
  '_08401_',
  '_08402_',
  '_08403_',
  '_08404_',
  '_08405_',
  '_08406_',
  '_08407_',
  '_08408_',
  '_08409_',
  '_08410_',
  '_08411_',
  '_08412_',
  '_08413_',
  '_08414_',
  '_08415_',
  '_08416_',
]
# frozen: end
