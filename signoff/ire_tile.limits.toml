# ire_tile: the specification's limits for one interference rejection tile
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 18,000 cells, as a ceiling
cells = 36000

# Static IR drop: 3% per rail, shared out as 1.5% in the tile and 1.5% in the top
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal4, the grid on Metal5
[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# No data flop drives more than 20 loads
[timing]
max_fanout = 20

# Core clock: 133 MHz in function, 25 MHz in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Drivers and loads at every port; the partition's budgets are the project's
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Latency from the SRAM read of a pixel's last subframe to its result at the tile port
[[goal]]
figure = "bench_latency_cycles"
max = 31

# Outline at RTL freeze: 1239.36 x 665.28 um, sized for 58% utilization at placement
[[goal]]
figure = "die_area_um2"
max = 825000
