# Tile abstract and timing model

source flow/settings.tcl
set corner $::env(FLOW_CORNER)
set corner_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]

# Load one corner only, so that the model's arcs are of that corner alone
read_lef $tech_lef
read_lef $cell_lef
read_liberty $platform/lib/$corner_lib
read_db $build/4_2_place.odb

# Leave the port drivers out, since the model would count them into every arc
set ::env(TXBF_SDC_NO_DRIVERS) 1
load_constraints
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
puts "abstract: wrote the $corner view of $top"
