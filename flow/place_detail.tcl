# Repair and detailed placement

source flow/settings.tcl
load_stage 4_1_global

# Spare cells, only where the level's settings define a spare grid
if {[info exists spare_grid]} {
  source flow/spares.tcl
  spare_place $spare_grid
}

# Buffer scan_en, the reset and long nets within the slew, load and fanout limits
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_place
save_stage 4_2_place
