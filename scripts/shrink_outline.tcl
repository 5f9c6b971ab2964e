# Shrunk floorplan for the floorplan check

source flow/settings.tcl
load_libraries
read_db $build/2_floorplan.odb
set out $::env(CHECK_BAD_OUT)

# Take a tenth off each side of the core, in whole sites and rows
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin_x [expr {double([$core xMin] - [$die xMin]) / $units}]
set margin_y [expr {double([$core yMin] - [$die yMin]) / $units}]
set sites [expr {int(0.9 * [$core dx] / $units / $site_width)}]
set rows [expr {int(0.9 * [$core dy] / $units / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
puts [format "shrink: core %.2f x %.2f um, %d sites x %d rows" $core_width $core_height $sites $rows]

file mkdir [file dirname $out]
write_db $out
