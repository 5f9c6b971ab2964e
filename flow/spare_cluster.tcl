# The cells of one spare cluster (release 1.4 on): kind, cell, count, input pins tied low,
# input pins tied high. The kind names the instances: spare_rRR_cCC_KIND_N. The registers take
# their clock from the cluster's clock gate, whose enables are tied low; every other input is
# tied, and no output has a load.
set spare_cluster {
  inv     sg13g2_inv_1      2 {A}              {}
  nand2   sg13g2_nand2_1    2 {A B}            {}
  nor2    sg13g2_nor2_1     2 {A B}            {}
  and2    sg13g2_and2_1     1 {A B}            {}
  or2     sg13g2_or2_1      1 {A B}            {}
  xor2    sg13g2_xor2_1     1 {A B}            {}
  mux2    sg13g2_mux2_1     1 {A0 A1 S}        {}
  a21oi   sg13g2_a21oi_1    1 {A1 A2 B1}       {}
  o21ai   sg13g2_o21ai_1    1 {A1 A2 B1}       {}
  buf4    sg13g2_buf_4      1 {A}              {}
  reg     sg13g2_sdfrbpq_1  2 {D SCD SCE}      {RESET_B}
  clkgate sg13g2_slgcp_1    1 {GATE SCE}       {}
}
# Tie cells and their pins, and the most loads that one tie net may have: the fanout limit of
# the cells' Liberty
set spare_tie_low {sg13g2_tielo L_LO}
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_tie_loads 8
# The spare registers' clock pin, and the clock gate's clock input and output
set spare_register_clock CLK
set spare_gate_pins {CLK GCLK}
# Each cluster's cells stand in rows of about this width, in microns, centred on its grid point;
# its region, which the spare check holds it to, is that block grown by the margin on each side
set spare_row_width 30.0
set spare_region_margin 10.0
