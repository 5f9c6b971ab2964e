# Top grid of the 150 MHz grade: that of the released top
source flow/txbf_top.pdn.tcl
