# Bracketfungus-TXBF tile: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the tile estimate of 20,000 cells
cells = 40000

[limits]
# 3% per rail, shared between the tile and the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# outline at RTL freeze: 620.64 x 1239.84 um, width to height 1:2 at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 769500.0
