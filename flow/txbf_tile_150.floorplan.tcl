# Tile outline and pins of the 150 MHz grade: those of the released tile
source flow/txbf_tile.floorplan.tcl
