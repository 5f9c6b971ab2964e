# Tile outline and pins of release 1.4: those of the low-power build
source flow/txbf_tile_lp.floorplan.tcl
