# Workload power of a stage

set work $::env(ESTIMATE_WORK)
set out $::env(ESTIMATE_OUT)
set name $::env(ESTIMATE_NAME)
set inputs $work/inputs.tcl
if {![file isfile $inputs]} {
  error "power: no $inputs"
}
source $inputs

# Read the activity of every pin and port
set activity [dict create]
set file [open $work/activities.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] object density duty
  dict set activity $object [list $density $duty]
}
close $file

# Set it on each pin and input port. Clock ports keep their clock's activity.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count 0
set missing {}
foreach port [get_ports -filter "direction == input" *] {
  set key [get_full_name $port]
  if {$key in $clock_ports} {
    continue
  }
  if {![dict exists $activity $key]} {
    lappend missing $key
    continue
  }
  lassign [dict get $activity $key] density duty
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  incr count
}
foreach pin [get_pins -hierarchical *] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  set key [string map {\\ {}} [get_full_name $pin]]
  if {![dict exists $activity $key]} {
    lappend missing $key
    continue
  }
  lassign [dict get $activity $key] density duty
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  incr count
}
puts "power: activity set on $count pins and ports"
if {[llength $missing]} {
  error "power: [llength $missing] connected pins and ports have no activity: [lrange $missing 0 9]"
}

# Count the drivers whose nets the parasitics leave out
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "power: no count of unannotated drivers in: $annotation"
}

# Power of each instance, and the sums of the memories, the hardened blocks and the rest
set scene [sta::cmd_scene]
set sums [dict create logic 0.0 memory 0.0 block 0.0]
set file [open $out.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  puts $file [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  if {$cell in $memory_cells} {
    set kind memory
  } elseif {$cell in $block_cells} {
    set kind block
  } else {
    set kind logic
  }
  dict set sums $kind [expr {[dict get $sums $kind] + [lindex $power 3]}]
}
close $file

# Sum the groups, and the level's own part without its hardened blocks
lassign [sta::design_power $scene] \
  internal switching leakage total \
  - - - sequential - - - combinational - - - clock - - - macro - - - pad
set lines [list \
  "estimate $name" \
  "dump $dump" \
  "parasitics $parasitics" \
  [format "workload_ns %.2f" [expr {$workload_seconds * 1e9}]] \
  "unannotated_drivers $unannotated"]
foreach {key value} [list power_mw $total internal_power_mw $internal switching_power_mw $switching \
    leakage_power_mw $leakage clock_power_mw $clock sequential_power_mw $sequential \
    combinational_power_mw $combinational macro_power_mw $macro pad_power_mw $pad \
    memory_power_mw [dict get $sums memory] block_power_mw [dict get $sums block] \
    own_power_mw [expr {$total - [dict get $sums block]}] logic_power_mw [dict get $sums logic]] {
  lappend lines [format "%s %.3f" $key [expr {$value * 1e3}]]
}

# Write the figures, the report by group, and the workload's simulation with its own report
sta::redirect_string_begin
report_power
set table [sta::redirect_string_end]
set file [open $work/profile.rpt]
set profile [read $file]
close $file
set file [open $out.rpt w]
puts $file [join $lines \n]
puts $file "\nPower by group, on the workload's activity\n\n$table"
puts $file "Workload simulation of the stage, and its own power by group\n\n$profile"
close $file
foreach line $lines {
  puts "power: $line"
}
puts "power: wrote $out.rpt and $out.tsv"
