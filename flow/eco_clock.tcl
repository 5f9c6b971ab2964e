# Functional change: the new flops on leaf nets of the core clock's tree

source flow/eco_settings.tcl
load_libraries
read_db $build/eco_scan.odb
set block [ord::get_db_block]

set new_flops [new_flops]

# Take the new flops off the tree first
foreach flop $new_flops {
  [$flop findITerm CLK] disconnect
}

# Leaf nets of the ungated core clock, with their drivers and loads
set clock [lindex $scan_chains 0 0]
set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*_$clock" [$net getName]]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  dict set leaves [$net getName] [list $net $driver $sinks]
}
puts "eco: [dict size $leaves] leaf nets of $clock"

# Hang each new flop on the nearest leaf whose buffer drives fewer sinks than a cluster, so
# that no clock gate or buffer is added to the tree
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net driver sinks
    if {$sinks >= $cts_cluster_size} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf net with room for [$flop getName]"
  }
  lassign [dict get $leaves $best] net driver sinks
  [$flop findITerm CLK] connect $net
  dict set leaves $best [list $net $driver [expr {$sinks + 1}]]
  puts [format "eco: %s on %s, %d sinks, %.1f um from its buffer" [$flop getName] $best [expr {$sinks + 1}] \
    [expr {$best_distance / 1000.0}]]
}

write_db $build/eco_clock.odb
puts "eco: wrote $build/eco_clock.odb"
