# Tile grid of release 1.4: that of the low-power build
source flow/txbf_tile_lp.pdn.tcl
