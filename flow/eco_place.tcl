# Functional change: legal places for the new cells, start cells held

source flow/eco_settings.tcl
load_libraries
read_db $build/eco_netlist.odb
set block [ord::get_db_block]
set db [ord::get_db]
set registers [change_names $build/eco_netlist.changes register]

# Give the new flops their scan twins now, so that their places fit them. A twin has two
# more pins, so it replaces the flop under the same name.
foreach name $registers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] "${name}__scan"]
  odb::dbInst_destroy $inst
  $twin rename $name
  $twin setLocation {*}$location
  $twin setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
}
puts "eco: [llength $registers] new flops take their scan twins"

# Take the fill out, keeping each filler's place, so that repair finds room too
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out"

# Lock every start cell and legalize the new ones into the free rows
set registers_and_gates [concat $registers [change_names $build/eco_netlist.changes added]]
set new_cells {}
set before {}
foreach name $registers_and_gates {
  set inst [$block findInst $name]
  lappend new_cells $inst
  dict set before $name [$inst getLocation]
}
set locked [lock_start_cells]
detailed_placement
release_cells $locked

# Report how far legalization took the new cells
set largest 0.0
set total 0.0
foreach inst $new_cells {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  set total [expr {$total + $distance}]
  if {$distance > $largest} {
    set largest $distance
  }
}
puts [format "eco: %d new cells legalized, %.1f um on average, %.1f um at most" \
  [llength $new_cells] [expr {$total / [llength $new_cells]}] $largest]

# Keep the fillers' places for the fill stage, which puts back every one that no new cell
# overlaps
set file [open $build/eco_place.fillers w]
foreach filler $fillers {
  puts $file $filler
}
close $file

write_db $build/eco_place.odb
puts "eco: wrote $build/eco_place.odb"
