# Bracketfungus-TXBF top constraints, low-power build (release 1.3)

# Select the mode: sign-off passes SIGNOFF_MODE, the flow passes TXBF_SDC_MODE.
# Mode implement times the functional clocks with scan_en left free, so that placement
# and repair also see the scan paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TXBF_SDC_MODE)]} {
  set mode $::env(TXBF_SDC_MODE)
}
if {$mode ni {func shift implement}} {
  error "txbf_top_lp.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Core clock
set clk_period [expr {$mode eq "shift" ? 40.0 : 7.27}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
set hclk_period [expr {$mode eq "shift" ? 40.0 : 20.0}]
create_clock -name ahb_hclk -period $hclk_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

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
# Every input is driven through a buffer no stronger than sg13g2_buf_4. The code bus ends at
# the abutting pulser interface (its input buffer and under 50 um of wire, taken as 10 fF);
# the AHB-Lite outputs run to the fabric bridge, taken as 20 fF.
if {![info exists ::env(TXBF_SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports {code* scan_out* tile_scan_out*}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival ahb_hclk]

# Fire trigger
set_input_delay {*}$core -max 3.3 [get_ports fire]
set_input_delay {*}$core -min 0.0 [get_ports fire]

# Code bus
set_output_delay {*}$core -max 2.6 [get_ports code*]
set_output_delay {*}$core -min 0.0 [get_ports code*]

# AHB-Lite slave
# ahb_hresetn is timed as an input of ahb_hclk, because the slave's protocol registers take it
# directly; its copy into the core domain is bounded with the other crossings below.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Core reset
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
# rst_n asserts asynchronously and is released through the core reset synchronizer, so only
# its delay to the synchronizer and to the bypass of test mode is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold is not checked from the asynchronous reset input; its release is synchronized.
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# Chains 0 to 4 and every tile chain shift on clk; chain 5 is the fabric chain on ahb_hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] tile_scan_in*}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] tile_scan_out*}]
set_input_delay {*}$core -max 2.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 2.0 [get_ports {scan_in[5]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$fabric -max 2.0 [get_ports {scan_out[5]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[5]}]
if {$mode eq "implement"} {
  set_input_delay {*}$core -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# Clock domain crossings
# The request and acknowledge cross through two-stage synchronizers, and the held address,
# data and read data are stable for at least two cycles of the receiving clock when they are
# sampled. Bound every path between the two clocks to one core period, so that the held word
# settles before the synchronized request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ahb_hclk]
# The fabric reset enters the core reset synchronizers straight from its port, after the
# 9 ns that its input delay already takes, so its bound is that delay plus one core period.
set_max_delay [expr {9.0 + $clk_period}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning; the bounds above replace it.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ahb_hclk]

# SRAM reads
set sram_clock_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
  lappend sram_clock_pins [get_full_name $sram]/A_CLK
}
# Every SRAM is read at most every other cycle and its output register samples exactly two
# cycles after the read edge, which a testbench assertion checks. The 5.3 to 5.5 ns read
# access at the slow corner needs the second cycle.
set_multicycle_path 2 -setup -from [get_pins $sram_clock_pins]
# Keep the hold check on the read edge itself.
set_multicycle_path 1 -hold -from [get_pins $sram_clock_pins]
