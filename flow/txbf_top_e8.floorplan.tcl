# Top outline, macros and pins of the E8 derivative

set block [ord::get_db_block]
set db [ord::get_db]

# Find the macros by their cells
set tiles {}
set templates {}
set tables {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "txbf_tile"} {
    lappend tiles [$inst getName]
  } elseif {$cell eq $template_sram} {
    lappend templates [$inst getName]
  } elseif {$cell eq $table_sram} {
    lappend tables [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set templates [lsort -dictionary $templates]
set tables [lsort -dictionary $tables]
if {[llength $tiles] != 4 || [llength $templates] != 4 || [llength $tables] != 2} {
  error "floorplan: expected 4 tiles, 4 template and 2 table SRAMs, found $tiles / $templates / $tables"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}
lassign [master_size txbf_tile] tile_width tile_height
lassign [master_size $template_sram] sram_width sram_height
lassign [master_size $table_sram] table_width table_height

# Derive the die: SRAM column, feeder column and the row of tiles, over the south strip.
# Each SRAM pair faces a band of feeder logic, and the column is as tall as the tile row
# unless three pairs with their least band need more. The taller tables take their height
# from the three equal bands.
set macro_height [expr {4 * $sram_height + 2 * $table_height}]
set column_height [expr {max($tile_height, $macro_height + 3 * $band_least + 2 * $pair_gap)}]
set band [expr {($column_height - 2 * $pair_gap - $macro_height) / 3}]
set sram_x [expr {$core_margin_x + $sram_halo}]
set feeder_x [expr {ceil(($sram_x + $sram_width + $sram_halo) / $site_width) * $site_width}]
set tile_x [expr {$feeder_x + $feeder_width}]
set tile_y [expr {$core_margin_y + $south_strip}]
set least_width [expr {$tile_x + 4 * $tile_width + $core_margin_x}]
set least_height [expr {ceil(($tile_y + $column_height + $north_strip + $core_margin_y) / $row_height) * $row_height}]
puts [format "floorplan: tile %.2f x %.2f um, SRAM column %.2f um wide with bands of %.2f um, feeder %.2f um" \
  $tile_width $tile_height $sram_width $band $feeder_width]
puts [format "floorplan: die %.2f x %.2f um, the columns and tile row need %.2f x %.2f um" \
  $die_width $die_height $least_width $least_height]

# Stop if the frozen die no longer holds the tile row and the columns
if {$least_width > $die_width + 1e-6 || $least_height > $die_height + 1e-6} {
  error "floorplan: the frozen die $die_width x $die_height um is smaller than the $least_width x $least_height um needed"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source flow/tracks.tcl

# Tiles abutted west to east, the template bus entering tile 0 from the feeder
set index 0
foreach name $tiles {
  place_macro -macro_name $name -location [list [expr {$tile_x + $index * $tile_width}] $tile_y] -orientation R0 -exact
  incr index
}

# SRAM pairs south to north: beams 0 and 1, beams 2 and 3, the two tables. The lower macro
# of a pair is mirrored so that both rows of pins face the band between them.
set pairs [list [lrange $templates 0 1] $sram_height [lrange $templates 2 3] $sram_height $tables $table_height]
set y $tile_y
foreach {pair height} $pairs {
  lassign $pair lower upper
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name $lower -location [list $sram_x $y] -orientation MX -exact
  set upper_y [expr {round(($y + $height + $band) / $row_height) * $row_height}]
  place_macro -macro_name $upper -location [list $sram_x $upper_y] -orientation R0 -exact
  puts [format "floorplan: %s MX at y %.2f, %s R0 at y %.2f, band %.2f um" $lower $y $upper $upper_y \
    [expr {$upper_y - $y - $height}]]
  set y [expr {$upper_y + $height + $pair_gap}]
}

# Stop if row snapping pushed the column past the tile row
set column_top [expr {$y - $pair_gap}]
if {$column_top > $tile_y + $column_height + 1e-6} {
  error [format "floorplan: the SRAM column ends at %.2f um, above the tile row's %.2f um" $column_top \
    [expr {$tile_y + $column_height}]]
}
puts [format "floorplan: the SRAM column ends %.2f um inside the tile row" [expr {$tile_y + $column_height - $column_top}]]
foreach name [concat $tiles $templates $tables] {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Report the netlist's own cells against the rows left beside the macros
set units [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $units / $units}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
puts [format "floorplan: cell area %.0f um2 in %.0f um2 of rows, utilization %.2f%%" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# South edge: code bus under the SRAM column, the AHB-Lite group under the feeder, clk at
# the middle of the tile row, the narrow pins east of it
set code_pitch [expr {($sram_width + $sram_halo) / 48}]
set clk_x [expr {$tile_x + 2 * $tile_width}]
set ahb_count [llength [lsearch -all -glob $south_pins ahb_*]]
set ahb_pitch [expr {($clk_x - $feeder_x - 20) / $ahb_count}]
set narrow_pitch [expr {(2 * $tile_width - 40) / ([llength $south_pins] - 48 - $ahb_count)}]
set x [expr {$sram_x + $code_pitch / 2}]
foreach name $south_pins {
  if {[string match code* $name]} {
    set step $code_pitch
  } elseif {[string match ahb_* $name]} {
    if {$name eq "ahb_hclk"} {
      set x $feeder_x
    }
    set step $ahb_pitch
  } else {
    if {$name eq "clk"} {
      set x $clk_x
    }
    set step $narrow_pitch
  }
  place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# Hold the output registers at release 1.4's places. The scan swap makes new instances, which
# would lose the places, so the flops take their scan twins here and the floorplan stage's
# own swap finds none left.
if {[info exists held_registers]} {
  source flow/scan.tcl
  scan_swap $scan_twins scan_en
  source flow/held_cells.tcl
  held_place_registers [held_read_places [dict get $held_registers places]]
}
