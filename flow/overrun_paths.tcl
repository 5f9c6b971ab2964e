# Overrun change: new paths by corner and mode

source flow/settings.tcl
load_libraries
read_db $build/final/$top.odb
set ::clock_tree_built 1
set report [open $build/final/overrun_paths_corners.rpt w]
puts $report [format "%-6s %-5s %-26s %-5s %8s  %s" mode corner "net or pin" check "slack" "path"]

# Worst path through each new net at each corner, in each mode
foreach mode {func shift} {
  load_constraints $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final/${top}_$corner.spef
  }
  set names {}
  foreach net [get_nets overrun_*] {
    lappend names [get_full_name $net]
  }
  # The new registers' data and scan data inputs, and every new net
  set ends {}
  foreach pin [get_pins -of_objects [get_nets {overrun_pulse_q overrun_flag_q}] -filter "direction == output"] {
    set register [get_full_name [get_cells -of_objects $pin]]
    lappend ends "$register/D" "$register/SCD"
  }
  foreach target [concat $ends [lsort $names]] {
    if {[string match overrun_* $target]} {
      set through [list -through [get_nets $target]]
    } else {
      set through [list -to [get_pins $target]]
    }
    foreach corner {slow fast} {
      foreach delay {max min} {
        foreach path [find_timing_paths {*}$through -path_delay $delay -scenes $corner -group_path_count 1] {
          puts $report [format "%-6s %-5s %-26s %-5s %8.3f  %s -> %s" $mode $corner $target \
            [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
  }
}
close $report
puts "overrun: wrote $build/final/overrun_paths_corners.rpt"
