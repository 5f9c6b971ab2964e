# Clock arrival and code output timing of the block at one corner

source scripts/timing_session.tcl
set block $::env(CHECK_BLOCK)
set top $::env(CHECK_TOP)

# Link the top with its tiles as netlists, so that every register is seen
link_hierarchy flat $top $block
puts "clocking: $top at the $corner corner, [llength $instances] instances of $block"

# Read the parasitics ahead of the constraints and again after them, since the constraints
# set loads
read_all_parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need_file $::env(CHECK_SDC)]
read_all_parasitics
check_annotation {missing partial}
set_propagated_clock [all_clocks]

# Report nominal delays: the chip applies its own variation to the block
unset_timing_derate

set rows {}
foreach clock_name [split $::env(CHECK_CLOCK_PORTS) ,] {
  set clock [get_clocks $clock_name]
  set port [get_ports $clock_name]
  set port_arrival [get_property [sta::get_port_pin $port] arrival_max_rise]
  lappend rows [list port $clock_name $port_arrival]
  puts "clocking: $clock_name port arrival $port_arrival ns"

  # Clock arrival at every register, and at the memories' clock pins apart
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach memory [get_cells -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $memory -filter "is_register_clock == 1"] {
      if {$clock_name in [lmap found [get_property $pin clocks] { get_name $found }]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set counts {register 0 memory 0}
  dict for {name pin} $pins {
    set kind [expr {[get_property [$pin instance] is_memory] ? "memory" : "register"}]
    set scope $top
    foreach instance $instances {
      if {[string match $instance/* $name]} {
        set scope $instance
      }
    }
    lappend rows [list $kind $clock_name $scope $name [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]]
    dict incr counts $kind
  }
  puts "clocking: $clock_name reaches [dict get $counts register] register and [dict get $counts memory] memory clock pins"
}

# Latest and earliest arrival at each output of the timed groups, with the clock that
# launches each path
foreach port [get_ports $::env(CHECK_OUTPUTS)] {
  set name [get_full_name $port]
  set row [list output $name]
  set launches {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
      set worst $path
    }
    if {$worst eq ""} {
      error "no $delay path to $name"
    }
    set points [get_property $worst points]
    lappend row [get_property [lindex $points end] arrival] [get_full_name [get_property $worst startpoint]]
    set launch [get_property $worst startpoint_clock]
    lappend launches [expr {$launch eq "" ? "none" : [get_name $launch]}]
  }
  lappend rows [concat $row $launches]
}
puts "clocking: [llength [get_ports $::env(CHECK_OUTPUTS)]] outputs timed"

write_rows $::env(CHECK_OUT) $rows
