# Floorplan and scan check

source flow/settings.tcl
load_libraries
set stage $::env(CHECK_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::units}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Read the routing limits from the specification's limits file of the level; a grade of a
# level names the file that it shares with the released level
if {![info exists limits_file]} {
  set limits_file signoff/$level.limits.toml
}
set limits [read [open $limits_file]]
regexp {top_layer *= *"([^"]+)"} $limits -> limit_top_layer
regexp {top_supply_layer *= *"([^"]+)"} $limits -> limit_supply_layer
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_top_layer] getRoutingLevel]

# Routing layers of the flow's settings
lassign [split $signal_layers -] low_layer high_layer
result [expr {[[$tech findLayer $high_layer] getRoutingLevel] <= $limit_level}] \
  "signal layers $signal_layers stay at or below $limit_top_layer"

# Utilization of the synthesized netlist with scan flops, against the core. Spare cells
# (spare_r*) count with the netlist and are also given apart.
if {[info exists utilization]} {
  set netlist_area 0.0
  set spare_area 0.0
  set total_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set total_area [expr {$total_area + $area}]
    if {[$inst getSourceType] eq "NETLIST" || [$inst getSourceType] eq "NONE"} {
      set netlist_area [expr {$netlist_area + $area}]
    }
    if {[string match spare_r* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used [expr {100.0 * $netlist_area / $core_area}]
  set text [format "utilization of the netlist %.1f%% (target %.0f%% +-%.0f)" \
    $used [expr {100.0 * $utilization}] [expr {100.0 * $utilization_tolerance}]]
  if {$spare_area > 0} {
    set text [format "utilization of the netlist with spares %.1f%% (target %.0f%% +-%.0f), spares %.2f%% (%.0f um2)" \
      $used [expr {100.0 * $utilization}] [expr {100.0 * $utilization_tolerance}] \
      [expr {100.0 * $spare_area / $core_area}] $spare_area]
  }
  result [expr {abs($used - 100.0 * $utilization) <= 100.0 * $utilization_tolerance}] \
    [format "%s, with placement buffers %.1f%%" $text [expr {100.0 * $total_area / $core_area}]]
}

# Aspect of the outline
if {[info exists aspect]} {
  set ratio [expr {$die_height / $die_width}]
  result [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] \
    [format "outline %.2f x %.2f um, height over width %.3f (target %.1f)" $die_width $die_height $ratio $aspect]
}

# Pin sides, layers and offsets
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

proc pin_side {box} {
  lassign $box layer x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}

foreach {pattern side layer} $pin_sides {
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set box [pin_box $name]
    if {$box eq "" || [pin_side $box] ne $side || ($layer ne "*" && [lindex $box 0] ne $layer)} {
      lappend bad $name
    }
  }
  result [expr {$count > 0 && [llength $bad] == 0}] \
    "$count pins $pattern on the $side edge on $layer[expr {[llength $bad] ? ", wrong: [lrange $bad 0 4]" : ""}]"
}

foreach {from_pattern to_pattern} $pin_pairs {
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $from_pattern $name]} {
      continue
    }
    incr count
    set other [string map [list [string trimright $from_pattern *] [string trimright $to_pattern *]] $name]
    set a [pin_box $name]
    set b [pin_box $other]
    if {$a eq "" || $b eq "" || [lindex $a 2] != [lindex $b 2] || [lindex $a 4] != [lindex $b 4]} {
      lappend bad $name
    }
  }
  result [expr {$count > 0 && [llength $bad] == 0}] \
    "$count pins $from_pattern at the same offsets as $to_pattern[expr {[llength $bad] ? ", wrong: [lrange $bad 0 4]" : ""}]"
}

# Supply pins on the level's supply layer
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq $limit_supply_layer}] "supply pins of $net on $limit_supply_layer (found: $layers)"
}

# Pin order along the south edge, west to east
if {[info exists south_pins]} {
  set last -1
  set bad {}
  foreach name $south_pins {
    set box [pin_box $name]
    if {$box eq "" || [lindex $box 1] <= $last} {
      lappend bad $name
    } else {
      set last [lindex $box 1]
    }
  }
  result [expr {[llength $bad] == 0}] \
    "[llength $south_pins] south pins in their order west to east[expr {[llength $bad] ? ", out of order: [lrange $bad 0 4]" : ""}]"
}

# Macros: inside the core, apart and fixed. An SRAM's pins lie along its south edge in R0,
# so each SRAM must face the next one on its pin side, mirrored the other way, across a
# band of logic. Tiles keep R0, so that their pins abut.
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set apart 1
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $box [$other getBBox]]} {
      set apart 0
    }
  }
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set facing 1
  set text "R0"
  if {[string match RM_* [[$inst getMaster] getName]]} {
    set up [expr {[$inst getOrient] eq "MX"}]
    set facing 0
    set text "facing nothing"
    set nearest ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || ![string match RM_* [[$other getMaster] getName]] || [$other_box xMin] != [$box xMin]} {
        continue
      }
      set gap [expr {$up ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
      if {$gap >= 0 && ($nearest eq "" || $gap < $nearest_gap)} {
        set nearest $other
        set nearest_gap $gap
      }
    }
    if {$nearest ne ""} {
      set facing [expr {[$nearest getOrient] eq ($up ? "R0" : "MX")}]
      set text [format "facing %s across %.1f um" [$nearest getName] [expr {$nearest_gap / double($units)}]]
    }
  } else {
    set facing [expr {[$inst getOrient] eq "R0"}]
  }
  result [expr {$inside && $apart && $fixed && $facing}] \
    "macro [$inst getName] [$inst getOrient] $text, inside the core, apart and fixed"
}

# Scan data successors of a net, through the buffers and inverters that repair puts on it:
# the instances whose SCD pin it reaches, and the ports behind the scan output buffer
proc scan_successors {net out_buffer} {
  set flops {}
  set ends {}
  set seen {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {[$inst getName] eq $out_buffer} {
        set ends [[[$inst findITerm X] getNet] getBTerms]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_\d+|dlygate\w+|dlyb\w+)$} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$pin eq "A" && [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ends]
}

# Scan chains: walk each from its input port and buffer through scan flops to its output port.
# Spare registers (spare_r*) have scan pins but belong on no chain, except those that a
# metal-only change stitched into the chain that its listing (CHECK_CHANGE) names.
if {$stage ne "2_floorplan"} {
  set change_registers {}
  set change_chain ""
  if {[info exists ::env(CHECK_CHANGE)] && $::env(CHECK_CHANGE) ne ""} {
    # Read the listing's scan section as text, since the reader has no JSON package
    set listing ""
    if {![catch {open $::env(CHECK_CHANGE)} channel]} {
      set listing [read $channel]
      close $channel
    }
    if {[regexp {"scan"\s*:\s*\{([^{}]*)\}} $listing -> scan_part]} {
      regexp {"chain"\s*:\s*"([^"]+)"} $scan_part -> change_chain
      if {[regexp {"registers"\s*:\s*\[([^]]*)\]} $scan_part -> names]} {
        foreach {-> name} [regexp -all -inline {"([^"]+)"} $names] {
          lappend change_registers $name
        }
      }
    }
    if {$change_chain ne "" && [llength $change_registers] > 0} {
      puts "check: change listing $::env(CHECK_CHANGE), registers $change_registers on $change_chain"
    } else {
      result 0 "change listing $::env(CHECK_CHANGE) can't be read or names no chain and registers"
    }
  }
  set change_found {}
  set chains 0
  set on_chain 0
  set spares_on_chain {}
  foreach spec $scan_chains {
    lassign $spec clock inputs outputs
    foreach input $inputs output $outputs {
      set net [[$block findBTerm $input] getNet]
      set in_buffer [$block findInst "[string trim [regsub -all {[^A-Za-z0-9]+} $input _] _]_buffer"]
      if {$in_buffer ne "NULL" && [[$in_buffer findITerm A] getNet] eq $net} {
        set net [[$in_buffer findITerm X] getNet]
      }
      set out_buffer "[string trim [regsub -all {[^A-Za-z0-9]+} $output _] _]_buffer"
      set length 0
      set spares {}
      set ends ""
      while {$net ne "NULL" && $length < 1000000} {
        lassign [scan_successors $net $out_buffer] flops ends
        if {$ends ne "" || [llength $flops] != 1} {
          break
        }
        set flop [lindex $flops 0]
        incr length
        if {[$flop getName] in $change_registers} {
          dict lappend change_found [$flop getName] $input
        } elseif {[string match spare_r* [$flop getName]]} {
          lappend spares [$flop getName]
        }
        set net [[$flop findITerm Q] getNet]
      }
      set reached [expr {$ends ne "" && [[lindex $ends 0] getName] eq $output}]
      result [expr {$reached && $length > 0}] "chain $input to $output on $clock, $length flops"
      if {$reached} {
        incr chains
        incr on_chain [expr {$length - [llength $spares]}]
      }
      lappend spares_on_chain {*}$spares
    }
  }
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[string match spare_r* [$inst getName]] && [$inst getName] ni $change_registers} {
        incr spare_flops
      } else {
        incr scan_flops
      }
    }
  }
  result [expr {$chains == $chain_count}] "$chains chains (target $chain_count)"
  result [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on a chain"
  if {$spare_flops > 0} {
    result [expr {[llength $spares_on_chain] == 0}] \
      "$spare_flops spare registers, [llength $spares_on_chain] of them on a chain[expr {[llength $spares_on_chain] ? ": [lrange $spares_on_chain 0 4]" : ""}]"
  }
  if {[llength $change_registers] > 0} {
    set placed {}
    foreach name $change_registers {
      if {[dict exists $change_found $name]} {
        lappend placed "$name on [join [dict get $change_found $name] {, }]"
      } else {
        lappend placed "$name on no chain"
      }
    }
    set expected [lmap name $change_registers { string cat "$name on $change_chain" }]
    result [expr {$placed eq $expected}] \
      "[llength $change_registers] registers of the change on the chain from $change_chain (found: [join $placed {; }])"
  }
}

puts "check: $failures failures"
if {$failures > 0} {
  exit 1
}
