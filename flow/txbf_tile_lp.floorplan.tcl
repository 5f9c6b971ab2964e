# Tile outline and pins of the low-power build

# Sum the synthesized area with every flop at its scan twin's area
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Frozen outline: the core must hold whole sites and rows
set sites [expr {($die_width - 2 * $margin_x) / $site_width}]
set rows [expr {($die_height - 2 * $margin_y) / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "floorplan: core of the outline $die_width x $die_height um is not whole sites and rows"
}
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "floorplan: %d instances, %d flops at scan area, cell area %.0f um2" [llength [$block getInsts]] $flops $cell_area]
puts [format "floorplan: die %.2f x %.2f um, core %d sites x %d rows, aspect 1:%.3f, utilization %.2f%% (target %.0f%%)" \
  $die_width $die_height [expr {round($sites)}] [expr {round($rows)}] [expr {$die_height / $die_width}] \
  [expr {100 * $cell_area / $core_area}] [expr {100 * $utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source flow/tracks.tcl

# Long edges: each slot holds one bus bit or one code bit at the same height on both edges.
# Element e owns the quarter band e from the south, and code bits of element e of every
# tile (bits 3e to 3e+2 modulo 12) sit in that band, so the chain shift stays in the band.
set bus_bits {}
foreach {field width} {word 192 aux 32 kind 3 pos 2} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bus_bits "${field}\[$bit\]"
  }
}
set slots {}
set per_band [expr {int(ceil([llength $bus_bits] / 4.0))}]
for {set element 0} {$element < 4} {incr element} {
  set band_bus [lrange $bus_bits [expr {$element * $per_band}] [expr {($element + 1) * $per_band - 1}]]
  set band_code {}
  for {set tile 0} {$tile < 4} {incr tile} {
    for {set bit 0} {$bit < 3} {incr bit} {
      lappend band_code [expr {12 * $tile + 3 * $element + $bit}]
    }
  }
  # Interleave a code bit after every few bus bits
  set step [expr {double([llength $band_bus]) / [llength $band_code]}]
  set next_code 0.0
  set code_index 0
  for {set index 0} {$index < [llength $band_bus]} {incr index} {
    if {$index >= $next_code && $code_index < [llength $band_code]} {
      lappend slots [list code [lindex $band_code $code_index]]
      incr code_index
      set next_code [expr {$next_code + $step}]
    }
    lappend slots [list bus [lindex $band_bus $index]]
  }
}

set track [expr {0.42}]
set slot_pitch [expr {($die_height - 2 * $margin_y) / [llength $slots]}]
set index 0
foreach slot $slots {
  lassign $slot kind name
  set y [expr {$margin_y + round(($index + 0.5) * $slot_pitch / $track) * $track}]
  if {$kind eq "bus"} {
    set west "bus_in_$name"
    set east "bus_out_$name"
  } else {
    set west "code_out\[$name\]"
    set east "code_in\[$name\]"
  }
  place_pin -pin_name $west -layer $pin_layer_long -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $pin_layer_long -location [list $die_width $y] -force_to_die_boundary
  incr index
}
puts "floorplan: [llength $slots] pin slots on each long edge, pitch [format %.2f $slot_pitch] um"

# South edge: clock in the middle
set center [lsearch -exact $south_pins clk]
set spacing 19.2
foreach name $south_pins {
  set x [expr {$die_width / 2 + ([lsearch -exact $south_pins $name] - $center) * $spacing}]
  place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
}
