# Flow settings shared by both levels

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# Kit views: the cells and wires as the sign-off reads them, the SRAMs from the platform
# where it has them and from the kit otherwise
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set site CoreSite
set row_height 3.78
set site_width 0.48

# Scan twins of the flops that synthesis may use
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc sram_view {kind name} {
  set file [expr {$kind eq "lef" ? "lef/$name.lef" : "lib/${name}_$kind.lib"}]
  if {[file exists $::platform/$file]} {
    return $::platform/$file
  }
  return $::sram_folder/$file
}

# Level settings: macros, outline, pins, grid, chains
set macro_lefs {}
set macro_libs {}
source flow/$level.cfg.tcl

proc load_libraries {} {
  foreach lef [list $::tech_lef $::cell_lef {*}$::macro_lefs] {
    read_lef $lef
  }
  foreach lib [list $::slow_lib {*}$::macro_libs] {
    read_liberty $lib
  }
}

# Read the constraints of the implementation mode with the kit's wire values
proc load_constraints {} {
  set ::env(TXBF_SDC_MODE) implement
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
}

proc load_stage {name} {
  load_libraries
  read_db $::build/$name.odb
  load_constraints
  set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  puts "flow: wrote $::build/$name.odb"
}

# Area of the standard cells, macros left out
proc cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  return $area
}

# Timing summary in the stage's report, for the run table
proc report_stage {name} {
  set report $::build/$name.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.paths
  report_checks -path_delay min -group_path_count 5 >> $report.paths
  set lines [list \
    "stage $name" \
    [format "setup_wns_ns %.3f" [sta::worst_slack -max]] \
    [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ns %.3f" [sta::worst_slack -min]] \
    [format "cell_area_um2 %.1f" [cell_area]] \
    "instances [llength [[ord::get_db_block] getInsts]]"]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  foreach line $lines {
    puts "flow: $line"
  }
}
