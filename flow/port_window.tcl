# Port clock-to-output window

source flow/settings.tcl

# Time as the hand-off's clocking report does: the functional mode, and clock to output from
# the edge at the clock pin, without the port drivers
set ::env(SIGNOFF_MODE) func
set ::env(TXBF_SDC_NO_DRIVERS) 1

# Nominal earliest and latest arrival of each port at each corner of the session, by the
# paths that the hand-off's clocking report takes
proc port_window_arrivals {ports} {
  unset_timing_derate
  set arrivals {}
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      foreach delay {min max} {
        set found ""
        foreach path [find_timing_paths -to $port -path_delay $delay -scenes $corner -group_path_count 1] {
          set found $path
        }
        if {$found eq ""} {
          error "port_window: no $delay path to $name at the $corner corner"
        }
        dict set arrivals $name $corner $delay [get_property [lindex [get_property $found points] end] arrival]
      }
    }
  }
  if {[dict size $arrivals] == 0} {
    error "port_window: no port matches [join $ports]"
  }
  return $arrivals
}

# The group's earliest and latest arrival at a corner
proc port_window_edges {arrivals corner} {
  set earliest ""
  set latest ""
  dict for {name corners} $arrivals {
    set early [dict get $corners $corner min]
    set late [dict get $corners $corner max]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  list $earliest $latest
}

proc port_window_report {arrivals window title} {
  dict for {corner bounds} $window {
    lassign $bounds earliest latest
    lassign [port_window_edges $arrivals $corner] early late
    puts [format "port_window: %s, %s corner: earliest %.3f ns (window %.3f, %+.0f ps), latest %.3f ns (window %.3f, %+.0f ps)" \
      $title $corner $early $earliest [expr {($early - $earliest) * 1000}] $late $latest [expr {($late - $latest) * 1000}]]
  }
}

# The driver's pin of the net on an output port
proc port_window_driver {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $net $iterm]
    }
  }
  error "port_window: no driver on the net of port $name"
}

# Put a chain of cells between a port's driver and the port, beside the driver
proc port_window_insert {name cells tag} {
  lassign [port_window_driver $name] net iterm
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set added {}
  set index 0
  foreach cell $cells {
    set new [insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name port_window_${tag}_$index -net_name port_window_${tag}_$index]
    lappend added $new
    incr index
  }
  return $added
}

# Measure what one cell adds at each corner on a port, and take it back
proc port_window_cell_delays {name cells arrivals ports} {
  set delays {}
  foreach cell $cells {
    begin_trial
    port_window_insert $name [list $cell] trial
    set after [port_window_arrivals $ports]
    end_trial -undo
    foreach corner [dict keys [dict get $arrivals $name]] {
      foreach delay {min max} {
        dict set delays $cell $corner $delay [expr {[dict get $after $name $corner $delay] \
          - [dict get $arrivals $name $corner $delay]}]
      }
    }
  }
  return $delays
}

# The chain of up to four cells that brings a port nearest its aim: for each corner, needs
# gives {low aim high}: the rise of the port's arrival of the kind (min or max) that the chain
# must reach (low) and aims at, and the most that its latest arrival may rise (high). The
# cells' delays are those measured on the port. Empty if no chain fits.
proc port_window_chain {delays needs kind} {
  set cells [dict keys $delays]
  set best ""
  set best_cost ""
  set chains {{}}
  for {set length 1} {$length <= 4} {incr length} {
    set longer {}
    foreach chain $chains {
      foreach cell $cells {
        # Keep each chain in the order of the cell list, so that each set is tried once
        if {[llength $chain] > 0 && [lsearch $cells $cell] < [lsearch $cells [lindex $chain end]]} {
          continue
        }
        lappend longer [concat $chain [list $cell]]
      }
    }
    set chains $longer
    foreach chain $chains {
      set fits 1
      set cost 0.0
      dict for {corner need} $needs {
        lassign $need low aim high
        set rise 0.0
        set late 0.0
        foreach cell $chain {
          set rise [expr {$rise + [dict get $delays $cell $corner $kind]}]
          set late [expr {$late + [dict get $delays $cell $corner max]}]
        }
        if {$rise < $low || $late > $high} {
          set fits 0
        }
        set cost [expr {$cost + abs($rise - $aim)}]
      }
      if {$fits && ($best eq "" || $cost < $best_cost)} {
        set best $chain
        set best_cost $cost
      }
    }
  }
  return $best
}

# Plan and put in the chains, and return the cells put in. The settings give the ports, the
# window {earliest latest} at each corner as the hand-off's clocking report times it, the aim
# in ns from each bound, and the cells that may be put ahead of a port.
proc align_port_window {settings} {
  set ports [dict get $settings ports]
  set window [dict get $settings window]
  set aim [dict get $settings aim]
  set cells [dict get $settings cells]

  set arrivals [port_window_arrivals $ports]
  port_window_report $arrivals $window "as routed"

  # Bring each port whose earliest arrival lies below the window's earliest bound less the aim
  # to that bound, keeping its latest arrival within the latest bound plus the aim
  set plan {}
  dict for {name corners} $arrivals {
    set needs {}
    set needed 0
    dict for {corner bounds} $window {
      lassign $bounds earliest latest
      set early [dict get $corners $corner min]
      set late [dict get $corners $corner max]
      if {$early < $earliest - $aim} {
        set needed 1
      }
      dict set needs $corner [list [expr {max($earliest - $aim - $early, 0.0)}] \
        [expr {max($earliest - $early, 0.0)}] [expr {$latest + $aim - $late}]]
    }
    if {$needed} {
      dict set plan $name [list min $needs]
    }
  }

  # The port that is latest at the first corner is brought to the window's latest bound where
  # the group's latest edge lies below it less the aim
  set first [lindex [dict keys $window] 0]
  set last ""
  dict for {name corners} $arrivals {
    if {$last eq "" || [dict get $corners $first max] > [dict get $arrivals $last $first max]} {
      set last $name
    }
  }
  set needs {}
  set needed 0
  dict for {corner bounds} $window {
    lassign $bounds earliest latest
    lassign [port_window_edges $arrivals $corner] early late
    set own [dict get $arrivals $last $corner max]
    if {$late < $latest - $aim} {
      set needed 1
    }
    dict set needs $corner [list [expr {max($latest - $aim - $own, 0.0)}] [expr {max($latest - $own, 0.0)}] \
      [expr {$latest + $aim - $own}]]
  }
  if {$needed} {
    dict set plan $last [list max $needs]
  }

  if {[dict size $plan] == 0} {
    puts "port_window: both edges within the aim at every corner, database unchanged"
    return {}
  }

  # Measure the cells on each planned port, choose its chain, and put it in
  set inserted {}
  dict for {name entry} $plan {
    lassign $entry kind needs
    set delays [port_window_cell_delays $name $cells $arrivals $ports]
    set text {}
    dict for {corner need} $needs {
      lassign $need low aim_rise high
      lappend text [format "%s %.0f ps (at least %.0f, latest at most %+.0f)" $corner \
        [expr {$aim_rise * 1000}] [expr {$low * 1000}] [expr {$high * 1000}]]
    }
    set chain [port_window_chain $delays $needs $kind]
    if {$chain eq ""} {
      error "port_window: no chain of up to four of [join $cells] gives $name's $kind arrival [join $text {; }]"
    }
    set tag [regsub -all {[^A-Za-z0-9]} $name _]
    foreach inst [port_window_insert $name $chain $tag] {
      lappend inserted $inst
    }
    puts "port_window: $name, $kind arrival to rise by [join $text {; }]: [join $chain { }]"
  }
  return $inserted
}

# The step: chains put in within an incremental session, the level legalized, the changed
# nets routed again, and the level extracted anew and reported
proc hold_port_window {settings} {
  unset_timing_derate
  global_route -start_incremental
  set inserted [align_port_window $settings]
  if {[llength $inserted] == 0} {
    global_route -end_incremental
    return
  }
  set_dont_touch $inserted
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/5_3_window.drc.rpt -verbose 1
  extract_wires $::build/5_3_window.spef
  unset_timing_derate
  port_window_report [port_window_arrivals [dict get $settings ports]] [dict get $settings window] "after routing"
}

if {![info exists port_window]} {
  error "port_window: the settings of $level give no port_window"
}
load_stage 5_3_route 1
set_propagated_clock [all_clocks]
extract_wires $build/5_3_window.before.spef
hold_port_window $port_window
report_stage 5_3_window
save_stage 5_3_window
