# Tile settings of the low-power build (release 1.3)

set top txbf_tile
set sdc_file constraints/txbf_tile_lp.sdc
# The floorplan check reads the specification's limits of the level
set limits_file signoff/txbf_tile.limits.toml

# Floorplan. The outline is frozen at the RTL freeze (1:2 at 58%), so that a later netlist
# moves no pin of the abutted row. The netlist must stay within 2 points of the utilization.
set die_width 620.64
set die_height 1239.84
set margin_x 3.84
set margin_y 7.56
set utilization 0.58
set utilization_tolerance 0.02
set aspect 2.0

# Routing
set signal_layers Metal2-Metal4
set pin_layer_long Metal3
set pin_layer_south Metal2

# South edge, west to east: scan inputs, controls with the clock in the middle, scan outputs
set south_pins {scan_in[0] scan_in[1] scan_in[2] scan_in[3] rst_n test_mode clk scan_en scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# Power grid
set strap_width 1.8
set strap_pitch 50.0

# Placement
set place_density 0.66

# Scan chains: clock port, scan inputs, scan outputs
set scan_chains {
  {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
}
set chain_count 4

# Pin sides for the floorplan check: pattern, edge, layer
set pin_sides {
  bus_in_* west Metal3
  code_out* west Metal3
  bus_out_* east Metal3
  code_in* east Metal3
  clk south Metal2
  rst_n south Metal2
  scan_en south Metal2
  test_mode south Metal2
  scan_in* south Metal2
  scan_out* south Metal2
}
set pin_pairs {
  bus_in_* bus_out_*
  code_in* code_out*
}

# Clock tree and repair
set cts_cluster_size 8
set cts_max_skew 0.2
set early_clock_pins {}
set hold_margin 0.05

# Routing: share of each layer held back in global routing, antenna diodes
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 20
set protected_ports 1
set protected_blocks {}
