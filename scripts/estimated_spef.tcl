# Estimated parasitics of a placed stage

set_thread_count $::env(CHECK_THREADS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef {*}$::env(CHECK_LEFS)] {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_OUT)
puts "estimate: wrote $::env(CHECK_OUT)"
