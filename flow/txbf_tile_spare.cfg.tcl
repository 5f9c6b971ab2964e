# Tile settings of release 1.4: the low-power build's, with spare cells

source flow/txbf_tile_lp.cfg.tcl

# Spare clusters: one region, the core, in 4 columns by 5 rows of 153.24 x 244.94 um, so that
# each point of the core is within 76.62 + 122.47 = 199.1 um (Manhattan) of a cluster's centre
set spare_grid {
  {3.84 7.56 616.80 1232.28 4 5}
}
