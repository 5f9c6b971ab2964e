# Top grid of the E8 derivative: that of the low-power build
source flow/txbf_top_lp.pdn.tcl
