# ire_top: the specification's limits for the top of the interference rejection engine
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice the estimate of 11,000 cells, as a ceiling
cells = 22000

# Static IR drop: 3% per rail, shared out as 1.5% in the top and 1.5% in the tile
[limits]
ir_drop_pct = 1.5

# Up to TopMetal1; TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# No data flop drives more than 20 loads
[timing]
max_fanout = 20

# Core clock at 133 MHz, control clock divided by two outside and timed with it
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# DMA link, west: 3.0 ns input; dma_ready as the result link's outputs
[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 2.7]

# Frame code, west: the sequencer is far away
[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.1, 4.1]

# Result link, east: 2.7 ns output; res_ready as the DMA link's inputs
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 2.7]

# AXI4-Lite, north, on the control clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.1, 6.75]
output_ns = [0.0, 6.75]

# SRAM BIST, north, at the core clock like the data links
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 2.7]

# Scan ports in function, like the data links
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 2.7]

# Every port in scan shift: a quarter of the 40 ns period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Eight single-port 256x32 SRAMs, one ping-pong pair a tile
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Throughput: four samples a cycle, 0.5 results a cycle, 66.7 M results/s at 133 MHz
[[goal]]
figure = "bench_results_per_kcycle"
min = 500

# Outline at RTL freeze: 2897.28 x 1772.82 um (1.63:1), four tiles of one outline with channels of 28.8 um
[[goal]]
figure = "die_area_um2"
max = 5140000
