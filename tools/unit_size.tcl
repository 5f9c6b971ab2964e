# Synthesis that keeps the modules

# Keep every module, optimize across the borders and group the cells back into their modules.
# The flow's own script then runs unchanged, so only the hierarchy differs from the flow.
rename read_rtl read_rtl_flat
proc read_rtl {args} {
  set_keep_hierarchy -all -across
  read_rtl_flat {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
