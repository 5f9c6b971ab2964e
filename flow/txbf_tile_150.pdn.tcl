# Tile grid of the 150 MHz grade: that of the released tile
source flow/txbf_tile.pdn.tcl
