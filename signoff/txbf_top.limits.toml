# Bracketfungus-TXBF top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the top's own estimate of 13,000 cells
cells = 26000

[limits]
# 3% per rail, shared between the tile and the top
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

# fabric clock, functional
[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# fabric clock, scan shift
[[timing.clock]]
name = "ahb_hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# code bus to the abutting pulser interface
[[timing.port]]
name = "code*"
modes = ["func"]
output_ns = [0.0, 2.6]

# fire trigger
[[timing.port]]
name = "fire"
modes = ["func"]
input_ns = [0.0, 3.3]

# AHB-Lite slave
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# sustained rate: one code per element, 16 elements, every cycle
[[goal]]
figure = "bench_codes_per_cycle"
min = 16.0

# die at RTL freeze: 3389.76 x 1353.24 um, four abutted tiles east of the feeder and SRAM columns
[[goal]]
figure = "die_area_um2"
max = 4587200.0
