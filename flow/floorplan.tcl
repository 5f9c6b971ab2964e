# Floorplan

source flow/settings.tcl
load_libraries
read_verilog $build/synth/$top.v
link_design $top
load_constraints

# Outline, pins and macros of the level
source flow/$level.floorplan.tcl

# Replace the flops by scan flops ahead of the power grid
source flow/scan.tcl
scan_swap $scan_twins scan_en

save_stage 2_floorplan
