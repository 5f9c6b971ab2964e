# Abstract, parasitics and timing model of a routed level at one corner

source flow/settings.tcl
set corner $::env(FLOW_CORNER)

# Load one corner only, so that the model's arcs are of that corner alone
load_libraries $corner
read_db $build/final/$top.odb
file mkdir $build/views

# Leave the port drivers out, since the model would count them into every arc
set ::env(TXBF_SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
# Extract the routed level with the corner's RC, as sign-off reads it
extract_wires $build/views/${top}_$corner.spef $corner

write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
puts "abstract: wrote the $corner view of $top"
