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

# The fabric bridge's outputs keep release 1.1's window of clock to output within 0.1 ns at
# every corner. Each read data register drives one long wire to its port buffer, so the
# window's edges follow the layout; the change stage (flow/port_window.tcl) delays the ports
# that fall short of release 1.1's bounds by delay cells beside their drivers. The bounds are
# release 1.1's nominal figures of its hand-off clocking report at the corners that the layout
# steps time (integration notes, Release 1.4); the typical corner lies between them and is
# judged by the hand-off's clocking check.
set port_window {
  ports {ahb_hreadyout ahb_hresp ahb_hrdata*}
  window {
    slow {1.627 2.558}
    fast {0.647 0.952}
  }
  aim 0.04
  cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}
