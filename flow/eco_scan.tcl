# Functional change: the new flops into the core clock's scan chains

source flow/eco_settings.tcl
source flow/scan.tcl
load_libraries
read_db $build/eco_place.odb
set block [ord::get_db_block]

# Follow a net back through buffers, delay cells and inverter pairs to the flop or port that
# drives it
proc chain_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm SCD] ne "NULL"} {
      return [list flop $driver]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      error "eco: scan path through $master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: scan path from [$net getName] does not end"
}

# Read the chains: each scan flop's successor, and each flop's clock port
set next {}
set first {}
set scan_flops {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
    continue
  }
  lappend scan_flops $inst
  lassign [chain_source [$scd getNet]] kind source
  if {$kind eq "flop"} {
    dict set next [$source getName] $inst
  } else {
    dict set first $source $inst
  }
}
puts "eco: [llength $scan_flops] stitched flops in [dict size $first] chains"

set new_flops [new_flops]

# Loads of a net's sinks
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# Insert each new flop after the nearest core-clock flop that has a successor, and take the
# scan enable of the nearest flop whose enable net has room. A synchronizer stage must feed
# only the next stage, and the code register's outputs keep their load, so neither leads a
# new flop.
set clock [lindex $scan_chains 0 0]
set candidates {}
foreach inst $scan_flops {
  if {[string match *_sync.* [$inst getName]] || [string match code_q* [$inst getName]]} {
    continue
  }
  if {[dict exists $next [$inst getName]] && [scan_clock_port [$inst findITerm CLK]] eq $clock} {
    lappend candidates $inst
  }
}
foreach flop $new_flops {
  if {[scan_clock_port [$flop findITerm CLK]] ne $clock} {
    error "eco: [$flop getName] is not on $clock"
  }
  set best ""
  foreach inst $candidates {
    if {$best eq "" || [distance $inst $flop] < [distance $best $flop]} {
      set best $inst
    }
  }
  set successor [dict get $next [$best getName]]
  set scd [$successor findITerm SCD]
  set chain_net [$scd getNet]
  $scd disconnect
  [$flop findITerm SCD] connect $chain_net
  $scd connect [[$flop findITerm Q] getNet]
  dict set next [$best getName] $flop
  dict set next [$flop getName] $successor
  lappend candidates $flop

  set enable ""
  foreach inst [lsort -command [list apply {{flop a b} {expr {[distance $a $flop] - [distance $b $flop]}}} $flop] $candidates] {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && [sink_count $net] < $cts_cluster_size} {
      set enable $net
      break
    }
  }
  if {$enable eq ""} {
    error "eco: no scan enable net with room near [$flop getName]"
  }
  [$flop findITerm SCE] connect $enable
  puts "eco: [$flop getName] after [$best getName], enable [$enable getName]"
}

# Walk the chains from their inputs and give their lengths as the stitch step does
set last {}
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    lassign [chain_source [$bterm getNet]] kind source
    dict set last [$source getName] [$bterm getName]
  }
}
foreach {port flop} [lsort -stride 2 -index 0 $first] {
  set length 0
  set inst $flop
  while {1} {
    incr length
    if {![dict exists $next [$inst getName]]} {
      break
    }
    set inst [dict get $next [$inst getName]]
  }
  if {![dict exists $last [$inst getName]]} {
    error "eco: the chain from $port ends on [$inst getName], which drives no scan output"
  }
  set out [dict get $last [$inst getName]]
  set domain [scan_clock_port [$flop findITerm CLK]]
  puts "scan: chain $port to $out on $domain, $length flops"
}

write_db $build/eco_scan.odb
puts "eco: wrote $build/eco_scan.odb"
