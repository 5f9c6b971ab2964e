# Global routing and repair on its wires

source flow/settings.tcl
load_stage 5_1_cts 1

# Place an antenna diode on a net at a point; detailed placement then legalizes it
proc place_diode {net x y} {
  set block [ord::get_db_block]
  set index [llength [$block getInsts]]
  while {[$block findInst "antenna_$index"] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_cell] "antenna_$index"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Put a diode beside each input port, so that the level's abstract states diffusion on its
# inputs and a neighbour's wire that reaches them on a lower layer than its driver is safe
proc protect_ports {} {
  set core [[ord::get_db_block] getCoreArea]
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
    place_diode $net $x $y
    incr count
  }
  puts "route: $count diodes beside the input ports"
}

# Put a diode beside each input pin of a hardened block and beside each gate that a block
# drives, for wires that the block's abstract does not show. Nets between two abutted
# blocks have no wire of their own and get none.
proc protect_block_pins {masters} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set wired [expr {[llength [$net getBTerms]] > 0}]
      set targets {}
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          continue
        }
        set wired 1
        if {[$other isInputSignal] && ![$iterm isInputSignal]} {
          lappend targets $other
        }
      }
      if {!$wired} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        if {!$found} {
          lassign [[$target getInst] getLocation] x y
        }
        place_diode $net $x $y
        incr count
      }
    }
  }
  puts "route: $count diodes beside the pins of $masters"
}

if {$protected_ports} {
  protect_ports
}
if {[llength $protected_blocks]} {
  protect_block_pins $protected_blocks
}
if {$protected_ports || [llength $protected_blocks]} {
  global_connect
  detailed_placement
  set_dont_touch [get_cells antenna_*]
}

# Keep room on the lower layers for pin access and the detailed router
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/5_2_groute.congestion.rpt -verbose

# Repair slew, load, setup and hold on the global routes, then legalize and reroute what moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Protect gates from long wires with diodes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/5_2_groute.antenna.rpt

estimate_parasitics -global_routing
report_clock_latency -digits 3 > $build/5_2_groute.latency.rpt
report_stage 5_2_groute
save_stage 5_2_groute
