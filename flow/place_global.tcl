# Global placement and scan stitching

source flow/settings.tcl
load_stage 3_power

# Put a buffer on every port, as sign-off expects a cell at each switching port
buffer_ports

# Port buffers that the level holds at given places
if {[info exists held_registers] && [dict exists $held_registers places]} {
  source flow/held_cells.tcl
  held_place_buffers [held_read_places [dict get $held_registers places]]
}

global_placement -timing_driven -density $place_density

# Stitch the chains by location
source flow/scan.tcl
scan_stitch $scan_chains sg13g2_buf_2

# Report the timing of the placed design and any unconstrained end
estimate_parasitics -placement
report_stage 4_1_global
save_stage 4_1_global
check_setup -verbose > $build/4_1_global.check_setup.rpt
if {[file size $build/4_1_global.check_setup.rpt] > 0} {
  error "place: the constraints leave gaps, see $build/4_1_global.check_setup.rpt"
}
