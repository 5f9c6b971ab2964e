# Clock tree and timing repair

source flow/settings.tcl
load_stage 4_2_place

# Ask for the early registers' clock as skew from the rest of the tree
foreach {pattern latency} $early_clock_pins {
  set_clock_latency $latency [get_pins $pattern]
}

# Build the tree. The fanout limit of 8 in the cells' Liberty binds the leaves too. A hook
# adds the tool's own options for the skew limit and the early registers.
estimate_parasitics -placement
set cts_options [list -sink_clustering_size $cts_cluster_size]
run_hook cts_options
if {[info exists spare_grid]} {
  source flow/spares.tcl
  spare_clock_release
}
clock_tree_synthesis {*}$cts_options
if {[info exists spare_grid]} {
  spare_clock_connect
}
report_clock_latency -digits 3 > $build/5_1_cts.latency.rpt

# Delay the clock pins of hardened blocks to the arrival that the level sets
if {[info exists block_clock_arrival]} {
  source flow/clock_trim.tcl
  set_propagated_clock [all_clocks]
  clock_trim $block_clock_arrival $block_clock_cell $block_clock_tolerance
}

# Read the constraints again, so that the port budgets count from the registers' mean
# clock arrival through the tree
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Repair slew and load, then setup and hold on the placement's wire estimate
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 3 >> $build/5_1_cts.latency.rpt
report_clock_skew -digits 3 >> $build/5_1_cts.latency.rpt
report_stage 5_1_cts
save_stage 5_1_cts
