# Clock pins of hardened blocks delayed to a set arrival

# Arrival of the rising clock edge at a pin at the slow corner, on the placement's wires
proc trim_arrival {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Put buffers ahead of each pin until it arrives within the tolerance of its target. The tree can
# only be trimmed by adding delay, so a pin that arrives late is left as it is and reported.
proc clock_trim {targets cell tolerance} {
  foreach {pin target} $targets {
    set arrival [trim_arrival $pin]
    set added 0
    while {$target - $arrival > $tolerance && $added < 4} {
      lassign [[[ord::get_db_block] findITerm $pin] getAvgXY] found x y
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [expr {$x / double($units)}] \
        [expr {$y / double($units) - 8.0}]] -buffer_name clock_trim -net_name clock_trim
      incr added
      set arrival [trim_arrival $pin]
    }
    puts [format "clock trim: %s arrives at %.3f ns against %.3f ns, %d buffers added" $pin $arrival $target $added]
  }
}
