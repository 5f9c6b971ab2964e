# Functional change: the patched logic in the routed database

source flow/eco_settings.tcl
load_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Record the start cells
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Record each net's pins, so that the route stage finds the nets that the change touches
set file [open $build/eco_start.cells w]
dict for {name master} $start_cells {
  puts $file $name
}
close $file
set file [open $build/eco_start.nets w]
dict for {net names} [net_pins] {
  puts $file [list $net $names]
}
close $file

# Bring in the changed cones of the target netlist
set eco_target $::env(ECO_TARGET)
set eco_changed_nets ""
run_hook eco_update
if {$eco_changed_nets eq ""} {
  error "eco: no netlist update ran"
}
puts "eco: $eco_changed_nets nets changed"

# Name the new cells apart, registers aside, and list what came and went
set registers {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    lappend registers $name
  } else {
    $inst rename eco_$name
    lappend added eco_$name
  }
}
# A start cell that the update gave another kind of gate is a new gate in its place: it is
# named apart and placed like the others
set removed {}
dict for {name master} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[[$inst getMaster] getName] ne $master} {
    $inst rename eco_$name
    lappend added eco_$name
    lappend removed $name
  }
}
if {[llength $registers] == 0} {
  error "eco: the update added no registers"
}
puts "eco: [llength $registers] registers and [llength $added] other cells added, [llength $removed] cells removed"

# Write the change record
set record [open $build/eco_netlist.changes w]
foreach name $registers { puts $record "register\t$name" }
foreach name $added { puts $record "added\t$name" }
foreach name $removed { puts $record "removed\t$name\t[dict get $start_cells $name]" }
close $record

write_db $build/eco_netlist.odb
puts "eco: wrote $build/eco_netlist.odb"
