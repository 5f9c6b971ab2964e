# Scan insertion by database edits

# Follow a clock pin back through clock gates, buffers and inverters to its port.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set found [$cell findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Replace each flop by its scan twin, keeping name and connections, and hold it in
# functional mode through scan_en until the chains are stitched.
proc scan_swap {twins scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] "${inst_name}__scan"]
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr count
  }

  # Give the clock gates that synthesis added the same test enable
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $enable_net} {
      set old [$sce getNet]
      $sce disconnect
      $sce connect $enable_net
      scan_remove_tie $old
      incr gates
    }
  }
  puts "scan: $count flops replaced by scan flops, $gates clock gates moved onto $scan_enable"
  return $count
}

# Remove a tie cell whose net has no other load, with its net.
proc scan_remove_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne ""
      && [string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Follow a net back through the buffers and inverters that repair inserts, to the net that a
# port, a tie cell or a logic cell drives. Timing-driven placement put more than 32
# buffers in series on the tie net of the resets held high in the E8 derivative's top, so the
# bound is far above that.
proc scan_source_net {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan: more than 256 buffers ahead of [$net getName]"
}

# A first synchronizer stage takes its data from another clock domain, a tie cell or a port,
# directly or through buffers and inverters.
proc scan_first_stage {inst domain domains} {
  set net [scan_source_net [[$inst findITerm D] getNet]]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
      return 1
    }
    if {[dict exists $domains [$driver getName]] && [dict get $domains [$driver getName]] ne $domain} {
      return 1
    }
  }
  return 0
}

# A flop has a reset when its reset pin is driven by logic or a port, not by a tie cell
# directly or through the buffers and inverters that repair puts on a tie net.
proc scan_has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} {
    return 0
  }
  set net [scan_source_net [$reset getNet]]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 0
}

# Stitch the scan flops of each clock domain into chains by location. Each spec entry is
# {clock port, scan input ports, scan output ports}. A domain is cut into vertical strips,
# one a chain, and each strip is walked in rows that alternate direction.
proc scan_stitch {specs buffer_cell} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    set scd [$inst findITerm SCD]
    if {$sce eq "NULL" || $scd eq "NULL"} {
      continue
    }
    dict set domains [$inst getName] [scan_clock_port [$inst findITerm CLK]]
  }

  foreach spec $specs {
    lassign $spec clock inputs outputs
    set flops {}
    dict for {name domain} $domains {
      if {$domain eq $clock} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
      }
    }
    set chains [llength $inputs]
    set total [llength $flops]
    if {$total < $chains} {
      error "scan: $total flops on $clock for $chains chains"
    }

    # Cut into strips of equal count, left to right
    set flops [lsort -integer -index 0 $flops]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set strips {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $total / $chains}]
      set last [expr {($chain + 1) * $total / $chains - 1}]
      lappend strips [lrange $flops $first $last]
    }

    # Give every strip a flop that can end its chain, taken from the nearest strip that
    # has more than one
    set ends {}
    foreach strip $strips {
      set found {}
      foreach item $strip {
        set inst [lindex $item 2]
        if {![scan_first_stage $inst $clock $domains] && [scan_has_reset $inst]} {
          lappend found $item
        }
      }
      lappend ends $found
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      if {[llength [lindex $ends $chain]] > 0} {
        continue
      }
      for {set distance 1} {$distance < $chains} {incr distance} {
        set donor ""
        foreach other [list [expr {$chain + $distance}] [expr {$chain - $distance}]] {
          if {$other >= 0 && $other < $chains && [llength [lindex $ends $other]] > 1} {
            set donor $other
            break
          }
        }
        if {$donor ne ""} {
          break
        }
      }
      if {$donor eq ""} {
        error "scan: no flop with a reset can end chain $chain on $clock"
      }
      set donor_ends [lindex $ends $donor]
      set item [lindex $donor_ends [expr {$donor > $chain ? 0 : [llength $donor_ends] - 1}]]
      lset ends $donor [lsearch -all -inline -not -exact $donor_ends $item]
      lset ends $chain [list $item]
      lset strips $donor [lsearch -all -inline -not -exact [lindex $strips $donor] $item]
      lset strips $chain [concat [lindex $strips $chain] [list $item]]
      puts "scan: chain $chain on $clock ends on [[lindex $item 2] getName], taken from chain $donor"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
      set strip [lindex $strips $chain]

      # Walk rows bottom to top, turning at each row
      set order {}
      foreach item $strip {
        lassign $item x y inst
        set row [expr {$y / $row_height}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend order [list $row $key $inst]
      }
      set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
      set cells [lmap item $order { lindex $item 2 }]

      # End each chain on a flop with a reset that is no first synchronizer stage, so that
      # the scan output is known after reset and no chain ends on a synchronizer
      set end [expr {[llength $cells] - 1}]
      set last_cell [lindex $cells $end]
      if {[scan_first_stage $last_cell $clock $domains] || ![scan_has_reset $last_cell]} {
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
          set candidate [lindex $cells $index]
          if {![scan_first_stage $candidate $clock $domains] && [scan_has_reset $candidate]} {
            set moved [lindex $cells $index]
            set cells [linsert [lreplace $cells $index $index] end $moved]
            break
          }
        }
      }

      # Connect scan input, flop to flop, scan output. The scan input reaches the chain
      # through a buffer of its own at the pin, as every switching port needs one. Repairs
      # remove buffers that they did not place unless these are marked dont_touch.
      set in_name [lindex $inputs $chain]
      set in_term [$block findBTerm $in_name]
      set port_net [$in_term getNet]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $in_name]
        $in_term connect $port_net
      }
      set in_suffix [string trim [regsub -all {[^A-Za-z0-9]+} $in_name _] _]
      set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${in_suffix}_buffer"]
      set pin_box [$in_term getBBox]
      set core [$block getCoreArea]
      $in_buffer setLocation [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}] \
        [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
      $in_buffer setPlacementStatus PLACED
      [$in_buffer findITerm A] connect $port_net
      set net [odb::dbNet_create $block "${in_suffix}_chain"]
      [$in_buffer findITerm X] connect $net
      $in_buffer setDoNotTouch 1
      foreach inst $cells {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $q connect $net
        }
      }
      # Drive the scan output through a buffer of its own, placed at the last flop
      set out_name [lindex $outputs $chain]
      set out_term [$block findBTerm $out_name]
      set old [$out_term getNet]
      if {$old ne "NULL"} {
        $out_term disconnect
        scan_remove_tie $old
      }
      set suffix [string trim [regsub -all {[^A-Za-z0-9]+} $out_name _] _]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "${suffix}_buffer"]
      $buffer setLocation {*}[[lindex $cells end] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set port_net [odb::dbNet_create $block "${suffix}_port"]
      [$buffer findITerm X] connect $port_net
      $out_term connect $port_net
      $buffer setDoNotTouch 1
      puts "scan: chain [lindex $inputs $chain] to [lindex $outputs $chain] on $clock, [llength $cells] flops"
    }
  }
}
