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
# Extraction rules of the kit, nominal. The slow corner takes their capacitance times 1.12
# (maximum RC) and the fast corner times 0.88 (minimum RC), as sign-off does.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
# Via resistance in ohms a cut, as the technology LEF states it. The rules hold none, and the
# LEF leaves Via3's commented out, so it takes the value of the other inner vias.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set site CoreSite
set row_height 3.78
set site_width 0.48

# Corners: the cells' Liberty and the SRAMs' at each
set cell_corners {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_corners {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Scan twins of the flops that synthesis may use
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Fill cells only, since the decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Liberty of an SRAM comes from the kit, since the platform's copy of the 256x48 macro's
# gives its outputs a load limit of 6.4e-14 pF. Layout views come from the platform where it
# has them.
proc sram_view {kind name} {
  if {$kind ne "lef"} {
    return $::sram_folder/lib/${name}_$kind.lib
  }
  if {[file exists $::platform/lef/$name.lef]} {
    return $::platform/lef/$name.lef
  }
  return $::sram_folder/lef/$name.lef
}

# Level settings: macros, outline, pins, grid, chains. A level lists its SRAM cells and the
# stems of its hardened blocks' views (STEM.lef, STEM_CORNER.lib).
set macro_lefs {}
set sram_cells {}
set block_views {}
source flow/$level.cfg.tcl

proc macro_libs {corner} {
  set libs {}
  foreach sram $::sram_cells {
    lappend libs [sram_view [dict get $::sram_corners $corner] $sram]
  }
  foreach stem $::block_views {
    lappend libs ${stem}_$corner.lib
  }
  return $libs
}

# Read the views of the given corners; the layout steps time the slow and the fast corner
proc load_libraries {{corners {slow fast}}} {
  foreach lef [list $::tech_lef $::cell_lef {*}$::macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform/lib/[dict get $::cell_corners $corner]
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Source a hook of the tool at hand, where the flow's environment names a folder of them
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel 1 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# Extract the routed wires with OpenRCX in OpenROAD, from a DEF of the layout, as sign-off
# does. The router's own extraction gave the clock nets 6 to 10% and the other nets 2% more
# capacitance, which put the flow's setup slack up to 0.12 ns below sign-off's.
proc extract_wires {spef {corner ""}} {
  set folder $::build/extract
  file mkdir $folder
  set stem $folder/[file rootname [file tail $spef]]
  write_def $stem.def

  # Write the extraction script
  set script [open $stem.tcl w]
  foreach lef [list $::tech_lef $::cell_lef {*}$::macro_lefs] {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $stem.def]
  dict for {layer ohms} $::cut_resistance {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 nominal"
  puts $script [list extract_parasitics -ext_model_file $::rcx_rules]
  puts $script [list write_spef $spef]
  close $script

  # Extract, and fail where no SPEF comes back
  file delete $spef
  puts "extract: OpenRCX on $stem.def"
  exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit $stem.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "extract: OpenRCX wrote no $spef"
  }

  # Read the file at one corner's RC where a corner is named, else a scaled copy at each
  # corner of the session
  if {$corner ne ""} {
    scale_spef_capacitance $spef [dict get $::rc_scale $corner]
    read_spef $spef
  } else {
    foreach scene [sta::scenes] {
      set name [$scene name]
      set copy [file rootname $spef]_$name.spef
      file copy -force $spef $copy
      scale_spef_capacitance $copy [dict get $::rc_scale $name]
      read_spef -corner $name $copy
    }
  }

  # Read the constraints again, so that the port budgets count from the clock arrival on
  # extracted wires, as in sign-off
  load_constraints
  set_propagated_clock [all_clocks]
}

# Scale every capacitance of a SPEF file through its capacitance unit
proc scale_spef_capacitance {spef scale} {
  set file [open $spef]
  set text [read $file]
  close $file
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "extract: no capacitance unit of 1 PF in $spef"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
}

# Read the constraints of a mode, the implementation mode unless named, with the kit's wire
# values
proc load_constraints {{mode implement}} {
  set ::env(TXBF_SDC_MODE) $mode
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
}

# Read a stage's database. Behind the clock tree the constraints are read with
# ::clock_tree_built set, so that port budgets count from the tree's mean arrival.
proc load_stage {name {tree 0}} {
  load_libraries
  read_db $::build/$name.odb
  set ::clock_tree_built $tree
  load_constraints
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  puts "flow: wrote $::build/$name.odb"
}

# Area of the standard cells, macros and fill left out
proc cell_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $::fill_cells} {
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
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits
  set lines [list "stage $name"]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lappend lines \
      [format "setup_wns_%s_ns %.3f" $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]] \
      [format "setup_tns_%s_ns %.3f" $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]] \
      [format "hold_wns_%s_ns %.3f" $corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]] \
      [format "hold_tns_%s_ns %.3f" $corner [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  lappend lines \
    "slew_violations [sta::max_slew_violation_count]" \
    "capacitance_violations [sta::max_capacitance_violation_count]" \
    "fanout_violations [sta::max_fanout_violation_count]" \
    [format "cell_area_um2 %.1f" [cell_area]] \
    "instances [llength [[ord::get_db_block] getInsts]]"
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  foreach line $lines {
    puts "flow: $line"
  }
}
