# Overrun change: final views and timing

source flow/settings.tcl
load_libraries
read_def $build/overrun_routed.def
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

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

# Time the extracted layout at each corner, and the functional mode as sign-off does
extract_wires $final/$top.spef
write_sdc $final/$top.sdc
report_clock_latency -digits 3 > $final/clock.rpt
report_clock_skew -digits 3 >> $final/clock.rpt
report_stage final/$top
load_constraints func
set_propagated_clock [all_clocks]
report_stage final/$top.func

# Paths through the change's new nets at each corner
set report [open $final/overrun_paths.rpt w]
set names {}
foreach net [get_nets overrun_*] {
  lappend names [get_full_name $net]
}
foreach net [lsort $names] {
  foreach delay {max min} {
    foreach path [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1] {
      puts $report [format "%-22s %s slack %7.3f ns  %s -> %s" $net $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
puts "overrun: antenna violations $antenna_violations"
