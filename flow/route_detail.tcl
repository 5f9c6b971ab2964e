# Detailed routing

source flow/settings.tcl
load_stage 5_2_groute 1

# Join two abutted pins of hardened blocks by a wire inside both pin shapes. The router
# leaves such a net without metal of its own, and extraction would then give it none.
proc join_abutted_pins {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        break
      }
      set transform [[$iterm getInst] getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          $transform apply $rect
          lappend shapes [list [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    if {[llength $shapes] != 2} {
      continue
    }
    lassign [lindex $shapes 0] layer ax0 ay0 ax1 ay1
    lassign [lindex $shapes 1] other_layer bx0 by0 bx1 by1
    if {$layer ne $other_layer || $ay0 != $by0 || $ay1 != $by1 || ($ax1 != $bx0 && $bx1 != $ax0)} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {($ax0 + $ax1) / 2}] [expr {($ay0 + $ay1) / 2}]
    $encoder addPoint [expr {($bx0 + $bx1) / 2}] [expr {($ay0 + $ay1) / 2}]
    $encoder end
    incr count
  }
  puts "route: $count nets joined across abutted block edges"
}

detailed_route -output_drc $build/5_3_route.drc.rpt -verbose 1
join_abutted_pins
check_antennas -report_file $build/5_3_route.antenna.rpt

save_stage 5_3_route
extract_wires $build/5_3_route.spef
report_stage 5_3_route
