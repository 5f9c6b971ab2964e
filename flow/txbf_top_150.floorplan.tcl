# Top outline, columns, tile row and pins of the 150 MHz grade: those of the released top
source flow/txbf_top.floorplan.tcl
