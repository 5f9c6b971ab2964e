# Functional change: timing repair of the routed change, start cells kept

source flow/eco_settings.tcl
load_libraries
read_db $build/eco_route.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Time the routed change on wires extracted at each corner
extract_wires $build/eco_repair.before.spef
report_stage eco_repair.before
set misses [timing_misses]

# Repair by new buffers only: start cells are neither sized nor moved
if {$misses == 0} {
  puts "eco: the routed change meets timing, the hold margin and limits, database unchanged"
} else {
  puts "eco: $misses misses, repairing"
  set file [open $build/eco_start.cells]
  set start_cells [split [string trim [read $file]] \n]
  close $file
  foreach name $start_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      set_dont_touch $inst
    }
  }
  # Keep the code bus as it is: the nets from the code register to its ports get no new
  # buffer, so that its clock to output stays release 1.0's. A small shift of the tree's mean
  # arrival moves the ports' hold bounds, and hold repair would otherwise pad them.
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match code* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set_dont_touch [get_nets [$net getName]]
      incr kept
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "eco: $kept nets of the code bus kept"
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin
  set locked [lock_start_cells]
  detailed_placement
  release_cells $locked
  global_route -end_incremental
  route_and_protect eco_repair
  extract_wires $build/eco_repair.spef
}

report_stage eco_repair
write_db $build/eco_repair.odb
puts "eco: wrote $build/eco_repair.odb"
