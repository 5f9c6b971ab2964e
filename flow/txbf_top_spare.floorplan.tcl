# Top floorplan of release 1.4: that of the low-power build
source flow/txbf_top_lp.floorplan.tcl
