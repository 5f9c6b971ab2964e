# Overrun change: routing of the touched nets alone

source flow/settings.tcl
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  read_lef $lef
}
read_def $build/overrun_connect.def
set block [ord::get_db_block]

set file [open $build/overrun_connect.nets]
set touched {}
foreach name [split [string trim [read $file]] \n] {
  dict set touched $name 1
}
close $file

# Hold every other net: its wires and vias become special wires, which the router keeps as they
# are. The router moves regular wires of any type, fixed ones included, to make room.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "overrun: $held nets held as special wiring ($shapes shapes), [dict size $touched] nets to route"

# Route the touched nets
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -verbose
detailed_route -output_drc $build/overrun_route.drc.rpt -verbose 1

# Give the held nets back their regular type without wires, since the splice takes only the
# touched nets' wiring from this session
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || ![$net isSpecial] || [llength [$net getSWires]] == 0 &&
      [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $build/overrun_route.def
