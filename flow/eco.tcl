# Timing repair on the routed design

source flow/settings.tcl
# The routed design: detailed routing's, or that of a stage of the level's own behind it
set routed [expr {[info exists ::env(FLOW_ROUTED)] ? $::env(FLOW_ROUTED) : "5_3_route"}]
load_stage $routed 1
extract_wires $build/5_4_eco.before.spef
report_stage 5_4_eco.before

# Count what the routed design misses: setup at any corner, hold short of the level's margin
# at any corner, slew, load, fanout and antenna ratios
proc routed_misses {} {
  set misses 0
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    if {$setup < 0 || $hold < $::hold_margin} {
      puts [format "eco: %s corner, setup %.3f ns, hold %.3f ns against a margin of %.3f ns" \
        [$scene name] $setup $hold $::hold_margin]
      incr misses
    }
  }
  expr {$misses + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count] + [check_antennas]}
}

set misses [routed_misses]
if {$misses == 0} {
  puts "eco: the routed design meets timing, the hold margin, limits and antenna rules, database unchanged"
} else {
  puts "eco: $misses misses on the routed design, repairing"

  # Repair on extracted wires; new and moved cells are legalized and only their nets rerouted
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $build/5_4_eco.drc.rpt -verbose 1
  check_antennas -report_file $build/5_4_eco.antenna.rpt

  extract_wires $build/5_4_eco.spef
}

report_stage 5_4_eco
save_stage 5_4_eco
