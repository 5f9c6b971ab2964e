# Top settings of release 1.4: the low-power build's, with spare cells

source flow/txbf_top_lp.cfg.tcl

# Spare clusters where the top's own logic lies: the strip under the first template SRAM, the
# three bands between the SRAM pairs, the rows east of the first table SRAM, the feeder column
# and the strip under the tiles. The feeder column takes 9 rows of 147.84 um, since its cells
# reach 135 um from the column's centre line.
set spare_grid {
  {10.08 11.34 626.72 51.66 2 1}
  {30.24 190.60 626.72 340.20 3 1}
  {30.24 617.74 626.72 767.34 3 1}
  {446.88 886.12 626.72 1044.88 1 1}
  {30.24 1044.88 626.72 1194.48 3 1}
  {626.72 11.34 897.12 1341.90 1 9}
  {897.12 11.34 3379.68 71.82 8 1}
}
