# Tile settings of the 150 MHz grade (release 1.2)
#
# The released tile's settings: outline, pins, grid, chains and the floorplan check's 58% +-2
# points stay as they are. Only the constraints differ, at the grade's 6.666 ns.

source flow/txbf_tile.cfg.tcl
set sdc_file constraints/txbf_tile_150.sdc
# The floorplan check reads the specification's limits of the level
set limits_file signoff/txbf_tile.limits.toml
