# Synthesis with gatesyn, low-power build

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries: standard cells first, since the first sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Map to plain reset flops that have a scan twin of the same footprint class, and keep the
# scan flops, latches and the gate without test enable out of the logic.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep registers by name and polarity for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate wide enables with the test-enabled gate, which the library bars by default; gates that
# the RTL instantiates stay. Up to 64 registers share a gate, and the layout builds a tree
# behind it: the fanout limit of 8 would otherwise give a gate to every five registers.
# Registers behind a gate of the RTL get none of their own, since a second gate in series
# sets the tree's insertion delay, which must stay within 0.1 ns of release 1.1's.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 64 -not_behind_gates
set_reset_inputs $::env(SYNTH_RESETS)

# Read the design; a hardened block stays an instance
set read_options [list -top $top]
foreach block $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $block
}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend read_options -define $define
  }
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

set ::env(TXBF_SDC_MODE) implement
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_cell_usage > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_checks.rpt
report_results
