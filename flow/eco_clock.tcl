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

# Clock arrival at the start: the released layout's extraction at the slow corner, with the
# new flops off the tree
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_START_SPEF)
proc clock_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Leaf nets of the ungated core clock that drive flops alone, with their drivers, loads and
# latest arrival. A leaf that drives a clock gate, a block or a memory is left alone, since a
# new load there would delay a whole branch that the tree balanced, and so is a leaf of the
# code register, whose clock to output must not change.
set clock [lindex $scan_chains 0 0]
set leaves {}
set code_arrivals {}
set flop_arrivals {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*_$clock" [$net getName]]} {
    continue
  }
  set sinks 0
  set driver ""
  set latest ""
  set flops_only 1
  set code_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    incr sinks
    if {[[$iterm getInst] findITerm SCD] eq "NULL"} {
      set flops_only 0
      continue
    }
    set arrival [clock_arrival $iterm]
    lappend flop_arrivals $arrival
    if {[string match code_q* [[$iterm getInst] getName]]} {
      lappend code_arrivals $arrival
      set code_leaf 1
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$flops_only && !$code_leaf && $latest ne ""} {
    dict set leaves [$net getName] [list $net $driver $sinks $latest]
  }
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set code_arrival [mean $code_arrivals]
set flop_arrival [mean $flop_arrivals]
puts [format "eco: %d leaf nets of %s drive flops alone; arrival at slow, code register %.3f ns, every flop %.3f ns" \
  [dict size $leaves] $clock $code_arrival $flop_arrival]

# Hang each new flop on the leaf with room that is nearest in place and arrival: the mask copy
# near the code register's arrival, the mask register near the mean. A leaf keeps to a
# cluster's 8 sinks, and 0.05 ns off the target weighs as much as 20 um of wire.
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set target [expr {[string match mask_copy* [$flop getName]] ? $code_arrival : $flop_arrival}]
  set best ""
  set best_cost 0
  dict for {name leaf} $leaves {
    lassign $leaf net driver sinks latest
    if {$sinks >= $cts_cluster_size} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
    set cost [expr {$distance + 400.0 * abs($latest - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf net with room for [$flop getName]"
  }
  lassign [dict get $leaves $best] net driver sinks latest
  [$flop findITerm CLK] connect $net
  dict set leaves $best [list $net $driver [expr {$sinks + 1}] $latest]
  puts [format "eco: %s on %s, %d sinks, %.1f um from its buffer, arrival %.3f ns" [$flop getName] $best \
    [expr {$sinks + 1}] $best_distance $latest]
}

write_db $build/eco_clock.odb
puts "eco: wrote $build/eco_clock.odb"
