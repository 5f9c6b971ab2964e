# Spare cells in the base layers

source flow/spare_cluster.tcl

# Clock port whose tree the spare clock gates join
if {![info exists spare_clock]} {
  set spare_clock clk
}

# Centres of the clusters, a list of {name x y} in microns. The grid is a list of regions
# {x0 y0 x1 y1 columns rows} in microns of the die, each cut into columns x rows cells with a
# cluster at the centre of each. Rows count from the first region's bottom row on through the
# regions, columns from the west.
proc spare_centres {grid} {
  set centres {}
  set first_row 0
  foreach region $grid {
    lassign $region x0 y0 x1 y1 columns rows
    if {$columns < 1 || $rows < 1 || $x1 <= $x0 || $y1 <= $y0} {
      error "spares: bad region $region"
    }
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        lappend centres [list [format "spare_r%02d_c%02d" [expr {$first_row + $row}] $column] $x $y]
      }
    }
    incr first_row $rows
  }
  return $centres
}

# The cells of one cluster in placing order: a list of {instance cell low_pins high_pins}
proc spare_cells {cluster} {
  set cells {}
  foreach {kind cell count low high} $::spare_cluster {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${cluster}_${kind}_$i $cell $low $high]
    }
  }
  return $cells
}

# The row of the core that holds a span at a height in database units, else an error
proc spare_row_at {block x0 x1 y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      return $row
    }
  }
  set units [$block getDbUnitsPerMicron]
  error "spares: no row holds [expr {$x0 / double($units)}] to [expr {$x1 / double($units)}] um at y = [expr {$y / double($units)}] um"
}

# Fail where a box overlaps a macro or a hardened block: a grid point must lie in free rows
proc spare_check_free {block box name} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "spares: cluster $name overlaps [$inst getName]; move the level's spare grid"
    }
  }
}

# Make, wire, place and mark every cluster of the grid. The cells of a cluster are named
# spare_rRR_cCC_KIND_N, its tie nets spare_rRR_cCC_lo_N and spare_rRR_cCC_hi_N and its gated
# clock spare_rRR_cCC_gclk.
proc spare_place {grid} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [expr {round($::site_width * $units)}]
  set row_height [expr {round($::row_height * $units)}]
  set row_width [expr {round($::spare_row_width * $units)}]

  set clock_term [$block findBTerm $::spare_clock]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "spares: no net on the clock port $::spare_clock"
  }
  set clock_net [$clock_term getNet]

  set marked {}
  set count 0
  foreach centre [spare_centres $grid] {
    lassign $centre cluster x y
    set cells [spare_cells $cluster]

    # Rows of cells, each up to the row width, then one row for the tie cells
    set rows {}
    set current {}
    set width 0
    foreach cell $cells {
      set master [$db findMaster [lindex $cell 1]]
      if {$master eq "NULL"} {
        error "spares: no cell [lindex $cell 1]"
      }
      set cell_width [$master getWidth]
      if {$width > 0 && $width + $cell_width > $row_width} {
        lappend rows $current
        set current {}
        set width 0
      }
      lappend current $cell
      incr width $cell_width
    }
    lappend rows $current

    # Tie nets: the low inputs shared out evenly over as few nets as the load limit allows
    set low_pins {}
    set high_pins {}
    foreach cell $cells {
      lassign $cell name master_name low high
      foreach pin $low {
        lappend low_pins [list $name $pin]
      }
      foreach pin $high {
        lappend high_pins [list $name $pin]
      }
    }
    set ties {}
    foreach {kind pins spec} [list lo $low_pins $::spare_tie_low hi $high_pins $::spare_tie_high] {
      set nets [expr {([llength $pins] + $::spare_tie_loads - 1) / $::spare_tie_loads}]
      for {set i 0} {$i < $nets} {incr i} {
        lappend ties [list ${cluster}_tie${kind}_$i [lindex $spec 0] [lindex $spec 1] ${cluster}_${kind}_$i \
          [lrange $pins [expr {$i * [llength $pins] / $nets}] [expr {($i + 1) * [llength $pins] / $nets - 1}]]]
      }
    }
    set tie_row {}
    foreach tie $ties {
      lappend tie_row [list [lindex $tie 0] [lindex $tie 1] {} {}]
    }
    lappend rows $tie_row

    # Place the block of rows centred on the grid point, on the sites of the core's rows
    set height [expr {[llength $rows] * $row_height}]
    set y0 [expr {round($y * $units) - $height / 2}]
    set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
    set x_centre [expr {round($x * $units)}]
    set widest 0
    foreach row $rows {
      set width 0
      foreach cell $row {
        incr width [[$db findMaster [lindex $cell 1]] getWidth]
      }
      set widest [expr {max($widest, $width)}]
    }
    set x0 [expr {$x_centre - $widest / 2}]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    set box [odb::Rect]
    $box init $x0 $y0 [expr {$x0 + $widest}] [expr {$y0 + $height}]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] ||
        [$box yMax] > [$core yMax]} {
      error "spares: cluster $cluster leaves the core; move the level's spare grid"
    }
    spare_check_free $block $box $cluster

    set row_y $y0
    foreach row $rows {
      set orientation [[spare_row_at $block $x0 [expr {$x0 + $widest}] $row_y] getOrient]
      set cell_x $x0
      foreach cell $row {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
          error "spares: could not make $name"
        }
        $inst setOrient $orientation
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus LOCKED
        incr cell_x [$master getWidth]
        incr count
      }
      incr row_y $row_height
    }

    # Tie nets
    foreach tie $ties {
      lassign $tie tie_name tie_master tie_pin net_name pins
      set net [odb::dbNet_create $block $net_name]
      [[$block findInst $tie_name] findITerm $tie_pin] connect $net
      foreach load $pins {
        lassign $load name pin
        [[$block findInst $name] findITerm $pin] connect $net
      }
      lappend marked $tie_name
    }

    # The clock gate on the core clock, the registers behind it
    lassign $::spare_gate_pins gate_clock gate_out
    set gate [$block findInst ${cluster}_clkgate_0]
    [$gate findITerm $gate_clock] connect $clock_net
    set gated [odb::dbNet_create $block ${cluster}_gclk]
    [$gate findITerm $gate_out] connect $gated
    foreach cell $cells {
      lassign $cell name master_name
      if {[string match ${cluster}_reg_* $name]} {
        [[$block findInst $name] findITerm $::spare_register_clock] connect $gated
      } elseif {![string match ${cluster}_clkgate_* $name]} {
        lappend marked $name
      }
    }
  }

  # Supplies of the new cells, then legalize the rest around the spares. The spares stay locked
  # from here on, since the clock tree's repair places every movable cell again.
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match spare_r* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }

  # The logic gates and tie cells are kept from repair, resizing and removal. The registers and
  # clock gates stay free, since the tree builder stops on a marked register.
  set_dont_touch $marked
  puts "spares: [llength [spare_centres $grid]] clusters, $count cells, [llength $marked] marked against change"

  # Fail on any gap in the constraints but the spare registers' clock. The timer carries the tie
  # cells' constant through each spare clock gate, so it reads the registers behind as unclocked.
  set report $::build/4_2_place.check_setup.rpt
  check_setup -verbose > $report
  set file [open $report]
  set lines [split [string trimright [read $file]] "\n"]
  close $file
  set spare_pins [lsearch -all -inline -regexp $lines {^\s+spare_r[0-9]+_c[0-9]+_reg_[0-9]+/CLK$}]
  set others [lsearch -all -inline -not -regexp $lines {^\s+spare_r[0-9]+_c[0-9]+_reg_[0-9]+/CLK$}]
  set header "Warning: There are [llength $spare_pins] unclocked register/latch pins."
  if {[llength $spare_pins] > 0} {
    set others [lsearch -all -inline -not -exact $others $header]
  }
  if {[llength $others] > 0} {
    error "spares: the constraints leave gaps, see $report"
  }
  puts "spares: [llength $spare_pins] spare register clock pins read as unclocked behind their tied clock gates, no other gap"
}

# Take the spare clock gates off the clock before the tree is built, so that the tree builder
# balances the functional sinks alone. Each spare gate would otherwise pull a branch of the
# trunk to its grid point, which cost the tile 0.34 mW of clock power for 0.04 mW of gates.
proc spare_clock_release {} {
  set block [ord::get_db_block]
  lassign $::spare_gate_pins gate_clock gate_out
  set released 0
  foreach inst [$block getInsts] {
    if {[string match spare_r*_clkgate_* [$inst getName]]} {
      [$inst findITerm $gate_clock] disconnect
      incr released
    }
  }
  puts "spares: $released spare clock gates taken off the clock for the tree"
}

# Hang each spare clock gate on the nearest leaf net of the built tree that has room under the
# fanout limit. The gate's registers never clock, so its arrival is of no concern.
proc spare_clock_connect {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $::spare_gate_pins gate_clock gate_out

  # Leaf nets: clock nets driven by a cell of the tree whose loads are clock pins
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_*_$::spare_clock [$driver getName]]} {
      continue
    }
    lappend leaves [list $net $driver $loads]
  }
  if {[llength $leaves] == 0} {
    error "spares: the clock tree has no leaf net"
  }

  set connected 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_r*_clkgate_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver loads
      if {$loads >= $::cts_cluster_size} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf $distance]
      }
    }
    if {$best eq ""} {
      error "spares: no leaf net has room for [$inst getName]"
    }
    lassign $best leaf distance
    set index [lsearch -exact $leaves $leaf]
    lassign $leaf net driver loads
    [$inst findITerm $gate_clock] connect $net
    lset leaves $index 2 [expr {$loads + 1}]
    set farthest [expr {max($farthest, $distance / double($units))}]
    incr connected
  }
  puts [format "spares: %d spare clock gates on leaf nets of the tree, the farthest %.1f um from its leaf buffer" \
    $connected $farthest]
}
