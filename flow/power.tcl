# Power grid

source flow/settings.tcl
load_libraries
read_db $build/2_floorplan.odb

# Supply nets of the cells; the level's grid adds those of its macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
source flow/$level.pdn.tcl
pdngen

# Count supply pins left off their nets, for the run's checks
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "power: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_supplies
    }
  }
}
set report [open $build/3_power.rpt w]
puts $report "unconnected_supply_pins $open_supplies"
close $report
check_power_grid -net VDD
check_power_grid -net VSS
if {$open_supplies > 0} {
  error "power: $open_supplies supply pins are not connected"
}

save_stage 3_power
