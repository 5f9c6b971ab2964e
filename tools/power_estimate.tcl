# Workload activity of a stage

source flow/settings.tcl
set stage $::env(ESTIMATE_STAGE)
set vcd $::env(ESTIMATE_VCD)
set scope $::env(ESTIMATE_SCOPE)
set work $::env(ESTIMATE_WORK)
file mkdir $work

# Read the stage at the typical corner
load_libraries typ
if {$stage eq "final"} {
  set database $build/final/$top.odb
} else {
  set database $build/$stage.odb
}
if {![file isfile $database]} {
  error "estimate: no database $database"
}
read_db $database

# Read the functional mode, with propagated clocks behind the tree
set tree [expr {$stage eq "final" || [string match 5_* $stage]}]
set ::clock_tree_built $tree
load_constraints func
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers

# Take the stage's own extraction where it has one, else estimate from the global routes or
# the placement
if {$stage eq "final"} {
  set spef $build/final/$top.spef
  set parasitics "extracted, $spef"
  read_spef $spef
} elseif {[file isfile $build/$stage.spef]} {
  set spef $build/$stage.spef
  set parasitics "extracted, $spef"
  read_spef $spef
} elseif {[string match 5_2_* $stage]} {
  set spef $work/estimated.spef
  set parasitics "estimated from the global routes"
  estimate_parasitics -global_routing -spef_file $spef
} else {
  set spef $work/estimated.spef
  set parasitics "estimated from the placement"
  estimate_parasitics -placement -spef_file $spef
}
puts "estimate: $top at $stage, parasitics $parasitics"

# Read each bit's activity in the dump
set activity [dict create]
set dump_seconds 0
set file [open $work/vcd_activity.tsv]
while {[gets $file line] >= 0} {
  if {[regexp {^# duration_s (\S+)} $line -> seconds]} {
    set dump_seconds $seconds
  }
  if {[string match #* $line] || [string match signal\t* $line]} {
    continue
  }
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $file

# Check that the dump holds every input port and runs each clock at its period. The profile
# would only warn (STA-1466) and hold a missing input at 0.
set missing {}
foreach port [get_ports -filter "direction == input"] {
  if {![dict exists $activity [get_full_name $port]]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing]} {
  error "estimate: [llength $missing] input ports are not in the dump under $scope: [lrange $missing 0 9]"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[get_ports -quiet $name] eq ""} {
      continue
    }
    set expected [expr {2.0 / ([get_property $clock period] * 1e-9)}]
    set density [lindex [dict get $activity $name] 0]
    if {abs($density - $expected) > 0.01 * $expected} {
      error [format "estimate: clock %s toggles %.4g times a second in the dump, not %.4g" \
        $name $density $expected]
    }
  }
}

# Give each macro output its rate and duty in the dump. The profile cannot simulate through a
# macro, and would move these outputs at random, 0.1 times a cycle.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set count 0
set missing {}
foreach master [lsort -unique $masters] {
  set cells [get_cells -filter "ref_name == $master" *]
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $activity $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr count
  }
}
if {[llength $missing]} {
  error "estimate: [llength $missing] macro outputs are not in the dump under $scope: [lrange $missing 0 9]"
}
puts "estimate: $count macro outputs take their activity from the dump"

# Play the dump's ports through the netlist, and check that it ran the whole dump
report_power_profile -input_vcd $vcd -scope $scope > $work/profile.rpt
set summary [sta::power_profile_summary]
set run_seconds [dict get $summary run_s]
puts [format "estimate: played %.2f ns, %d of %d nets moved" [expr {$run_seconds * 1e9}] \
  [dict get $summary nets_changed] [dict get $summary nets]]
if {$run_seconds <= 0 || abs($run_seconds - $dump_seconds) > 0.01 * $dump_seconds} {
  error "estimate: the profile played $run_seconds s of a dump of $dump_seconds s"
}
if {[dict get $summary nets_changed] == 0} {
  error "estimate: no net moved in the profile"
}
if {1466 in [dict get $summary warnings]} {
  error "estimate: inputs had no level in the dump (STA-1466)"
}
report_power >> $work/profile.rpt

# Write the activity of every pin and port, and the layout
set file [open $work/activities.tsv w]
puts $file "pin\tdensity_per_s\tduty"
set count 0
foreach object [concat [get_ports *] [get_pins -hierarchical *]] {
  lassign [get_property $object activity] density duty
  puts $file [string map {\\ {}} [get_full_name $object]]\t$density\t$duty
  incr count
}
close $file
write_def $work/layout.def

# Write the power report's inputs in OpenROAD's commands: the views at the typical corner,
# the layout, the constraints, the parasitics and the macros by kind
set file [open $work/inputs.tcl w]
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  puts $file [list read_lef $lef]
}
puts $file [list read_liberty $platform/lib/[dict get $cell_corners typ]]
foreach lib [macro_libs typ] {
  puts $file [list read_liberty $lib]
}
puts $file [list read_def $work/layout.def]
puts $file [list set ::env(TXBF_SDC_MODE) func]
puts $file [list set ::clock_tree_built $tree]
puts $file [list read_sdc $sdc_file]
if {$tree} {
  puts $file {set_propagated_clock [all_clocks]}
}
puts $file [list read_spef $spef]
puts $file [list set memory_cells $sram_cells]
puts $file [list set block_cells [lmap stem $block_views { file tail $stem }]]
puts $file [list set workload_seconds $run_seconds]
puts $file [list set parasitics $parasitics]
puts $file [list set dump "$vcd, scope $scope"]
close $file
puts "estimate: wrote the activity of $count pins and ports to $work/activities.tsv"
