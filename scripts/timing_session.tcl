# Timing session of the checks

set_thread_count $::env(CHECK_THREADS)
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_name [dict get {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m40C
} $corner]

proc need_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    error "missing input file '$path'"
  }
  return $path
}

# SRAM macros of the level, by default those of the released tops
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {[info exists ::env(CHECK_SRAMS)] && [string trim $::env(CHECK_SRAMS)] ne ""} {
  set srams $::env(CHECK_SRAMS)
}

# Read the kit's cells and the SRAMs at the corner. The kit has the fast SRAM views at
# -55 C only, the nearest to the cells' -40 C.
proc read_corner_libraries {with_srams} {
  read_liberty [need_file $::platform/lib/sg13g2_stdcell_$::corner_name.lib]
  if {$with_srams} {
    set sram_corner [string map {m40C m55C} $::corner_name]
    foreach sram $::srams {
      set file $::platform/lib/${sram}_$sram_corner.lib
      if {![file isfile $file]} {
        set file $::sram_folder/lib/${sram}_$sram_corner.lib
      }
      read_liberty [need_file $file]
    }
  }
}

# Link the top with a hardened block as its netlist (flat) or as its timing view (hier)
proc link_hierarchy {view top block} {
  set ::view $view
  read_corner_libraries 1
  if {$view eq "flat"} {
    read_verilog [need_file $::env(CHECK_BLOCK_NETLIST)]
  } else {
    read_liberty [need_file $::env(CHECK_BLOCK_LIB)]
  }
  read_verilog [need_file $::env(CHECK_TOP_NETLIST)]
  link_design $top
  set ::instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
  if {[llength $::instances] == 0} {
    error "no instance of $block in $top"
  }
}

# Read the top's parasitics, and the block's for each instance when it is flat
proc read_all_parasitics {} {
  read_parasitics $::env(CHECK_TOP_SPEF)
  if {$::view eq "flat"} {
    foreach instance $::instances {
      read_parasitics $::env(CHECK_BLOCK_SPEF) $instance
    }
  }
}

# Read a SPEF, for a hardened block's instance when a path is given
proc read_parasitics {file {path ""}} {
  need_file $file
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  puts "timing: read parasitics $file[expr {$path eq "" ? "" : " for $path"}]"
}

# Count the drivers of loaded nets that lack parasitics, in whole or in part. Where the check
# asks for full annotation, such a net means that the SPEF is not of this netlist.
proc driver_loads {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}

proc check_annotation {kinds} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts {missing 0 partial 0}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
      set kind missing
    } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
      set kind partial
    } elseif {$kind ne "" && [string trim $line] ne "" && [driver_loads [string trim $line]] > 0} {
      dict incr counts $kind
      if {[dict get $counts $kind] <= 5} {
        puts "timing: no parasitics ($kind) on the net of [string trim $line]"
      }
    }
  }
  if {$kind ne "partial"} {
    error "no annotation report"
  }
  puts "timing: loaded nets without parasitics: [dict get $counts missing], with part of them: [dict get $counts partial]"
  foreach kind $kinds {
    if {$::env(CHECK_FULL_ANNOTATION) && [dict get $counts $kind] > 0} {
      error "loaded nets lack parasitics: the SPEF is not of this netlist"
    }
  }
}

# Worst path that a query finds; empty when there is none
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc write_rows {file rows} {
  set channel [open $file w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "timing: wrote $file"
}
