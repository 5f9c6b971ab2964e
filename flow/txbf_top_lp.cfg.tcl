# Top settings of the low-power build (release 1.3)

set top txbf_top
set sdc_file constraints/txbf_top_lp.sdc
set limits_file signoff/txbf_top.limits.toml

# Macros: the six SRAMs and the abstract of the low-power tile
set tile_views build/txbf_tile_lp/views
if {[info exists ::env(FLOW_TILE_VIEWS)]} {
  set tile_views $::env(FLOW_TILE_VIEWS)
}
set template_sram RM_IHPSG13_1P_256x48_c2_bm_bist
set table_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_cells [list $template_sram $table_sram]
set block_views [list $tile_views/txbf_tile]
set macro_lefs [list [sram_view lef $template_sram] [sram_view lef $table_sram] $tile_views/txbf_tile.lef]

# Floorplan. The die is frozen at the RTL freeze; the columns and the tile row are derived
# inside it.
set die_width 3389.76
set die_height 1353.24
set core_margin_x 10.08
set core_margin_y 11.34
set south_strip 60.48
set north_strip 30.24
set sram_halo 20.16
set feeder_width 250.08
set pair_gap 40.32
set band_least 60.48

# Routing
set signal_layers Metal2-TopMetal1
set pin_layer_south Metal2

# Power grid
set top_strap_width 10.0
set top_strap_pitch 120.0
set sram_strap_width 4.0
set sram_strap_pitch 20.0

# Placement
set place_density 0.60

# Scan chains: clock port, scan inputs, scan outputs
set scan_chains {
  {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}}
  {ahb_hclk {scan_in[5]} {scan_out[5]}}
}
set chain_count 6

# South edge, west to east: the code bus in element order, the AHB-Lite group in the fabric
# bridge's order, the core clock, then the narrow pins
set south_pins {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend south_pins "code\[$bit\]"
}
lappend south_pins ahb_hclk ahb_hresetn ahb_hsel
for {set bit 0} {$bit < 16} {incr bit} { lappend south_pins "ahb_haddr\[$bit\]" }
lappend south_pins {ahb_htrans[0]} {ahb_htrans[1]} ahb_hwrite
for {set bit 0} {$bit < 3} {incr bit} { lappend south_pins "ahb_hsize\[$bit\]" }
for {set bit 0} {$bit < 3} {incr bit} { lappend south_pins "ahb_hburst\[$bit\]" }
for {set bit 0} {$bit < 4} {incr bit} { lappend south_pins "ahb_hprot\[$bit\]" }
lappend south_pins ahb_hmastlock ahb_hready
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "ahb_hwdata\[$bit\]" }
lappend south_pins ahb_hreadyout ahb_hresp
for {set bit 0} {$bit < 32} {incr bit} { lappend south_pins "ahb_hrdata\[$bit\]" }
lappend south_pins clk rst_n fire scan_en test_mode
for {set chain 0} {$chain < 6} {incr chain} { lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
for {set chain 0} {$chain < 16} {incr chain} { lappend south_pins "tile_scan_in\[$chain\]" "tile_scan_out\[$chain\]" }

# Pin sides for the floorplan check: pattern, edge, layer
set pin_sides {
  code* south Metal2
  ahb_* south Metal2
  clk south Metal2
  rst_n south Metal2
  fire south Metal2
  scan_* south Metal2
  test_mode south Metal2
  tile_scan_* south Metal2
}
set pin_pairs {}

# Clock tree and repair. Hold into the SRAMs needs a margin of 0.1 ns.
set cts_cluster_size 8
# The tree may skew by 0.25 ns. At 0.15 ns the balance with the gated subtrees put the mean
# insertion 0.18 ns and the code bus 0.15 ns later than release 1.1's, which the chip was
# balanced for.
set cts_max_skew 0.25
set hold_margin 0.1

# The code register near the south pins is clocked 0.3 ns ahead of the other registers, so
# that its clock to output leaves room in the 2.6 ns output budget. Sign-off allows 0.5 ns
# from the mean arrival at a port register.
set early_clock_pins {code_q*/CLK -0.3}

# Routing: share of each layer held back in global routing, antenna diodes
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 20
set protected_ports 0
set protected_blocks txbf_tile
