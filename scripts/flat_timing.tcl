# Timing across the hierarchy

source scripts/timing_session.tcl
set view $::env(CHECK_VIEW)
set block $::env(CHECK_BLOCK)
set top $::env(CHECK_TOP)
set propagated [expr {$::env(CHECK_CLOCKS) eq "propagated"}]

link_hierarchy $view $top $block
puts "timing: $view view of $top at the $corner corner, [llength $instances] instances of $block"

# Read the parasitics ahead of the constraints, so that port budgets count from the mean
# arrival of the built tree, and again after them, since the constraints set loads.
read_all_parasitics
set ::env(SIGNOFF_MODE) func
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc [need_file $::env(CHECK_SDC)]
read_all_parasitics
check_annotation {missing partial}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Report the worst slack over all endpoints
set rows {}
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
lappend rows [list summary setup $setup_wns] [list summary hold $hold_wns]
puts [format "timing: setup WNS %.3f ns, hold WNS %.3f ns" $setup_wns $hold_wns]

# Report each group of paths that crosses a block's edge. In the flat view such paths pass
# through the instance's pins; in the hierarchical view the block's inputs are endpoints.
# The blocks' scan ports are left out: they run to the top's ports, whose budgets count from
# the mean clock arrival of the registers that each view holds, and so differ by design.
foreach instance $instances {
  foreach {class direction} {bus_in_* input code_in* input rst_n input bus_out_* output code_out* output} {
    set pins [get_pins $instance/$class]
    if {[llength $pins] == 0} {
      error "no pins $instance/$class"
    }
    set option [expr {$view eq "hier" && $direction eq "input" ? "-to" : "-through"}]
    set group "$instance/[string trimright $class *_]"
    set row [list group $group]
    foreach {check delay} {setup max hold min} {
      set worst [worst_path -path_delay $delay $option $pins]
      if {$worst eq ""} {
        lappend row $check none - -
      } else {
        lappend row $check [get_property $worst slack] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
      }
    }
    lappend rows $row
    puts "timing: $row"
  }
}

# Clock arrival at every register of the core domain, blocks' registers included
if {$view eq "flat"} {
  if {!$propagated} {
    puts "timing: clocks are propagated for the arrival times, with no clock tree built"
    set_propagated_clock [all_clocks]
  }
  set clock [get_clocks $::env(CHECK_CLOCK)]
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    set scope top
    foreach instance $instances {
      if {[string match $instance/* $name]} {
        set scope $instance
      }
    }
    lappend rows [list register $scope $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    incr count
  }
  puts "timing: clock arrival at $count register clock pins"

  # Arrival at the clock pin of each SRAM, a sink of the core domain like the registers
  set memories 0
  foreach sram $srams {
    foreach cell [get_cells -hierarchical -filter "ref_name == $sram" *] {
      set pin [get_pins [get_full_name $cell]/A_CLK]
      lappend rows [list memory top [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
      incr memories
    }
  }
  if {$memories == 0} {
    error "no SRAM of $srams in the flat view"
  }
  puts "timing: clock arrival at $memories SRAM clock pins"

  # Arrival at each block's clock port, taken at the first cells inside it
  foreach instance $instances {
    set loads [get_pins -of_objects [get_nets $instance/$::env(CHECK_CLOCK)] -filter "direction == input"]
    if {[llength $loads] == 0} {
      error "no load on the clock net inside $instance"
    }
    set arrival ""
    foreach load $loads {
      set late [get_property $load arrival_max_rise]
      if {$arrival eq "" || $late < $arrival} {
        set arrival $late
      }
    }
    lappend rows [list clock_port $instance $arrival]
  }
}

write_rows $::env(CHECK_OUT) $rows
