# Port timing of the extracted block at the points of its timing view

source scripts/timing_session.tcl
set propagated [expr {$::env(CHECK_CLOCKS) eq "propagated"}]

read_corner_libraries 0
read_verilog [need_file $::env(CHECK_NETLIST)]
link_design $::env(CHECK_BLOCK)

# Read the constraints as the view was written, in its mode and without port drivers
read_parasitics $::env(CHECK_SPEF)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::env(TXBF_SDC_NO_DRIVERS) 1
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc [need_file $::env(CHECK_SDC)]
read_parasitics $::env(CHECK_SPEF)
check_annotation {missing partial}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set clock [get_clocks $::env(CHECK_CLOCK)]
set clock_port [get_ports $::env(CHECK_CLOCK)]
set period [get_property $clock period]
set waveform [lmap time [[lindex $clock 0] waveform] { sta::time_sta_ui $time }]
set edges [dict create rise [lindex $waveform 0] fall [lindex $waveform 1]]

# Take the uncertainty off, since a view's checks leave it to the top
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

# Read the rounds of port settings
set rounds {}
set channel [open [need_file $::env(CHECK_REQUEST)]]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind number name value
  switch $kind {
    round {
      dict set rounds $number measure $name
      dict set rounds $number clock_slew $value
    }
    slew {
      dict set rounds $number slews $name $value
    }
    load {
      dict set rounds $number loads $name $value
    }
  }
}
close $channel

# Count every port delay from the clock edge at the clock port
set inputs {}
set outputs {}
dict for {number settings} $rounds {
  if {[dict exists $settings slews]} {
    lappend inputs {*}[dict keys [dict get $settings slews]]
  }
  if {[dict exists $settings loads]} {
    lappend outputs {*}[dict keys [dict get $settings loads]]
  }
}
set inputs [lsort -unique $inputs]
set outputs [lsort -unique $outputs]
if {[llength $inputs]} {
  set_input_delay 0 -clock $clock [get_ports $inputs]
}
if {[llength $outputs]} {
  set_output_delay 0 -clock $clock [get_ports $outputs]
}
puts "timing: [llength $inputs] inputs and [llength $outputs] outputs at the $corner corner"

set rows {}
set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
dict for {number settings} $rounds {
  set_input_transition [dict get $settings clock_slew] $clock_port
  if {[dict exists $settings slews]} {
    dict for {port value} [dict get $settings slews] {
      set_input_transition $value [get_ports $port]
    }
  }
  if {[dict exists $settings loads]} {
    dict for {port value} [dict get $settings loads] {
      set_load $value [get_ports $port]
    }
  }

  switch [dict get $settings measure] {
    input {
      # Setup is the period less the slack with the data at the clock edge, hold the
      # negative hold slack
      dict for {port value} [dict get $settings slews] {
        foreach edge {rise fall} {
          set path [worst_path -path_delay max -${edge}_from [get_ports $port]]
          lappend rows [list $number $port setup_$edge [expr {$path eq "" ? "none" : $period - [get_property $path slack]}]]
          set path [worst_path -path_delay min -${edge}_from [get_ports $port]]
          lappend rows [list $number $port hold_$edge [expr {$path eq "" ? "none" : -[get_property $path slack]}]]
        }
      }
    }
    output {
      dict for {port value} [dict get $settings loads] {
        foreach edge {rise fall} {
          set path [worst_path -path_delay max -${edge}_to [get_ports $port]]
          lappend rows [list $number $port late_$edge [expr {$path eq "" ? "none" : [get_property $path arrival]}]]
          set path [worst_path -path_delay min -${edge}_to [get_ports $port]]
          lappend rows [list $number $port early_$edge [expr {$path eq "" ? "none" : [get_property $path arrival]}]]
        }
      }
    }
    clock {
      # Count each edge's latency from that edge at the port
      foreach edge {rise fall} {
        set late [lmap pin $registers { get_property $pin arrival_max_$edge }]
        set early [lmap pin $registers { get_property $pin arrival_min_$edge }]
        set origin [dict get $edges $edge]
        lappend rows [list $number [get_full_name $clock_port] max_tree_$edge [expr {[tcl::mathfunc::max {*}$late] - $origin}]]
        lappend rows [list $number [get_full_name $clock_port] min_tree_$edge [expr {[tcl::mathfunc::min {*}$early] - $origin}]]
      }
    }
  }
  puts "timing: round $number, [dict get $settings measure]"
}

write_rows $::env(CHECK_OUT) $rows
