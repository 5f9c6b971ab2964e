# Settings and helpers of the functional change stages

source flow/settings.tcl

# Names of one kind in a change record: register, added, removed or resized
proc change_names {file kind} {
  set names {}
  set record [open $file]
  foreach line [split [read $record] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $kind} {
      lappend names [lindex $fields 1]
    }
  }
  close $record
  return $names
}

# The new flops, by name
proc new_flops {} {
  set flops {}
  foreach name [lsort [change_names $::build/eco_netlist.changes register]] {
    lappend flops [[ord::get_db_block] findInst $name]
  }
  if {[llength $flops] == 0} {
    error "eco: no new flops in the change record"
  }
  return $flops
}

# Each signal net's pins
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Lock the placed start cells, so that legalization moves only new cells; returns them for
# release_cells
proc lock_start_cells {} {
  set file [open $::build/eco_start.cells]
  set names [split [string trim [read $file]] \n]
  close $file
  set locked {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Route in detail, then protect gates from long new wires with diodes, start cells held, and
# route again while a ratio is still broken
proc route_and_protect {stage} {
  detailed_route -output_drc $::build/$stage.drc.rpt -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::build/$stage.antenna.rpt]
    puts "eco: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
      return
    }
    set locked [lock_start_cells]
    repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
    release_cells $locked
    detailed_route -output_drc $::build/$stage.drc.rpt -verbose 1
  }
  error "eco: antenna ratios still broken after three rounds"
}

# Setup at any corner, hold short of the level's margin at any corner, slew, load and fanout
proc timing_misses {} {
  set misses 0
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    puts [format "eco: %s corner, setup %.3f ns, hold %.3f ns" [$scene name] $setup $hold]
    if {$setup < 0 || $hold < $::hold_margin} {
      incr misses
    }
  }
  expr {$misses + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}
