# Fill, checks and the final views

source flow/settings.tcl
load_stage 5_4_eco 1

# Fill the rows and join the fill cells' supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout before extraction
set final $build/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v
write_verilog -include_pwr_gnd $final/${top}_power.v

# Check the wires
set antenna_violations [check_antennas -report_file $final/antenna.rpt]
run_hook route_check

# Time the extracted layout at each corner
extract_wires $final/$top.spef
write_sdc $final/$top.sdc
report_clock_latency -digits 3 > $final/clock.rpt
report_clock_skew -digits 3 >> $final/clock.rpt
report_stage final/$top

# Time the functional mode as sign-off does, for comparison with its reports
load_constraints func
set_propagated_clock [all_clocks]
report_stage final/$top.func
puts "final: antenna violations $antenna_violations"
