# Bracketfungus-TXBF tile constraints, low-power build (release 1.3)

# Select the mode: sign-off passes SIGNOFF_MODE, the flow passes TXBF_SDC_MODE.
# Mode implement times the functional clock with scan_en left free, so that placement
# and repair also see the scan paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TXBF_SDC_MODE)]} {
  set mode $::env(TXBF_SDC_MODE)
}
if {$mode ni {func shift implement}} {
  error "txbf_tile_lp.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Core clock
set clk_period [expr {$mode eq "shift" ? 40.0 : 7.27}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test inputs
if {$mode eq "shift"} {
  # Shift holds the scan enable high for the whole mode.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode is high throughout scan, so the reset bypasses are in use.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test mode is low in functional operation; the flow times it so too.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Functional operation holds the scan enable low. The implementation mode leaves it free,
  # so that the scan paths are placed and repaired as data.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# A neighbouring tile or the top drives each input through a port buffer no stronger than
# sg13g2_buf_4. Each output sees the input buffer of an abutted neighbour and under 30 um of
# wire, about 6 fF, taken as 10 fF.
set data_inputs [get_ports {bus_in_* code_in* rst_n scan_in*}]
set data_outputs [get_ports {bus_out_* code_out* scan_out*}]
if {![info exists ::env(TXBF_SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n scan_en test_mode scan_in* bus_in_* code_in*}]
}
set_load 0.010 $data_outputs

set outside [at_mean_arrival clk]

# Template bus
# The bus register sits at the west edge and the bus crosses the tile to the east edge, so the
# driving tile spends most of the period. The budgets add up to the period less uncertainty, so
# that abutted tiles that each meet their own close the path between them.
set_input_delay {*}$outside -max 5.05 [get_ports bus_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports bus_in_*]
set_output_delay {*}$outside -max 2.0 [get_ports bus_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports bus_out_*]

# Code return chain
# The code register also sits at the west edge, so here the receiving tile carries the chain
# across its width, and the split is the mirror of the bus.
set_input_delay {*}$outside -max 2.0 [get_ports code_in*]
set_input_delay {*}$outside -min 0.0 [get_ports code_in*]
set_output_delay {*}$outside -max 5.05 [get_ports code_out*]
set_output_delay {*}$outside -min 0.0 [get_ports code_out*]

# Reset
# The top releases rst_n from its reset synchronizer, so the reset tree of the tile has the
# rest of the period for recovery.
set_input_delay {*}$outside -max 2.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 2.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$mode eq "implement"} {
  set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
