# E8 floorplan with table SRAMs drawn taller

source flow/settings.tcl
set growth $::env(CHECK_TABLE_GROWTH)

# Write a copy of the table's LEF with its outline grown
file mkdir $build
set channel [open [sram_view lef $table_sram]]
set text [read $channel]
close $channel
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
  error "floorplan check: no SIZE in the table's LEF"
}
regsub {SIZE\s+[0-9.]+\s+BY\s+[0-9.]+\s*;} $text "SIZE $width BY [expr {$height + $growth}] ;" text
set taller $build/[file tail [sram_view lef $table_sram]]
set channel [open $taller w]
puts -nonewline $channel $text
close $channel
puts "floorplan check: table SRAM $width x [expr {$height + $growth}] um in $taller"
set macro_lefs [lreplace $macro_lefs 1 1 $taller]

# Run the level's floorplan on the derivative's netlist
load_libraries
read_verilog $::env(CHECK_NETLIST)
link_design $top
load_constraints
source flow/$level.floorplan.tcl
puts "floorplan check: the floorplan was made"
