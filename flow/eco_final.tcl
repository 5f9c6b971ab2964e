# Functional change: fill, checks and the final views

source flow/eco_settings.tcl
load_libraries
read_db $build/eco_repair.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Put back every start filler whose place is still free
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set file [open $build/eco_place.fillers]
set fillers [split [string trim [read $file]] \n]
close $file
set restored {}
set removed {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  set free 1
  foreach box $cells {
    if {[lindex $box 0] < $x + $width && [lindex $box 2] > $x && [lindex $box 1] < $y + $height && [lindex $box 3] > $y} {
      set free 0
      break
    }
  }
  if {!$free} {
    lappend removed [list $name $master]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set restored $name 1
}
puts "eco: [dict size $restored] fillers put back, [llength $removed] give way to new cells"

# Fill the rest of the rows and join the supply pins. New fillers may take the names of start
# fillers that gave way, so they are all named apart.
filler_placement $fill_cells
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells && ![dict exists $restored [$inst getName]]} {
    $inst rename eco_fill_$count
    incr count
  }
}
puts "eco: $count new fillers"
global_connect
check_placement -verbose

# Name every new cell apart, registers aside, and write the change record
set file [open $build/eco_start.cells]
set start_cells {}
foreach name [split [string trim [read $file]] \n] {
  dict set start_cells $name 1
}
close $file
set registers [change_names $build/eco_netlist.changes register]
set record [open $build/eco_final.changes w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    continue
  }
  if {$name ni $registers && ![string match eco_* $name]} {
    set name eco_$name
    $inst rename $name
  }
  puts $record "added\t$name\t[[$inst getMaster] getName]"
}
dict for {name _} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $record "removed\t$name"
  }
}
close $record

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
puts "eco: antenna violations $antenna_violations"
