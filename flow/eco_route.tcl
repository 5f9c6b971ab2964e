# Functional change: incremental routing of the touched nets

source flow/eco_settings.tcl
load_libraries
read_db $build/eco_clock.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]

# Nets whose pins differ from the start database
set start {}
set file [open $build/eco_start.nets]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set start [lindex $line 0] [lindex $line 1]
  }
}
close $file
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $start $name] || [dict get $start $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
puts "eco: [llength $touched] nets touched by the change"

# Route them again: their old wires go, and a pin reconnected in the incremental session
# marks each for the global router
global_route -start_incremental
set wires 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $build/eco_route.congestion.rpt
puts "eco: $wires old wires removed"

route_and_protect eco_route

write_db $build/eco_route.odb
puts "eco: wrote $build/eco_route.odb"
