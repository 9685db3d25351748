# Sign-off of the release 1.1 ECO on the top
include = ["signoff/ire_top.limits.toml", "flow/ire_top/power_sources.toml"]
design = "designs/ire_top_eco.json"
name = "ire_top-eco"
patience = 4

# clk_ctrl is divided by two from clk_core outside the block, rises with
# every other clk_core edge and is timed together with it, so transfers
# between the two are timed paths of one clk_core period, not crossings
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
# The patched RTL's synthesis, and the ECO's flow variant (eco/axi_errors.tcl)
synth = "build/ire_top/results/ihp-sg13g2/ire_top/axi_errors/1_2_yosys.v"
odb = "build/ire_top/results/ihp-sg13g2/ire_top/axi_errors/6_final.odb"
gds = "build/ire_top/results/ihp-sg13g2/ire_top/axi_errors/6_final.gds"

# Release 1.0's signed-off top
# The five gates are the old cones' cells that drive nothing once the two
# D pins take the new cones (eco/axi_errors.tcl lists them in
# 7_eco_removed.txt). They keep their synthesis names through release 1.0's
# flow, so the list holds for any rebuild of it.
[frozen]
start = "build/ire_top/results/ihp-sg13g2/ire_top/fix/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs._711_", "u_regs._723_", "u_regs._724_", "u_regs._725_", "u_regs._726_"]
reason = "release 1.1 changes only the next state of the two AXI response registers, whose old cones lose five gates"

# The ECO's own targets, from the synthesized cones of 36 gates and 19
# leaves: every gate copied, at most two delay cells for each register's
# hold and two antenna diodes for each of the four new pins on the leaf
# nets that cross the east strip (core_in_reset and two reset copies), no
# cell moved, and at most two rerouted nets for each gate and leaf (its
# output or leaf net, the old cones' nets that lose pins, and held nets
# that the router releases around the new pins)
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ire_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ire_top_shift.sdc"]

# Hardened tile, placed four times
[[macro]]
name = "ire_tile"
lef = "build/ire_tile/results/ihp-sg13g2/ire_tile/base/ire_tile.lef"
gds = "build/ire_tile/results/ihp-sg13g2/ire_tile/base/6_final.gds"
lib = { slow = "build/ire_tile/results/ihp-sg13g2/ire_tile/base/ire_tile_slow.lib", typical = "build/ire_tile/results/ihp-sg13g2/ire_tile/base/ire_tile_typ.lib", fast = "build/ire_tile/results/ihp-sg13g2/ire_tile/base/ire_tile_fast.lib" }

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "each reset pin is asserted and released through a two-stage synchronizer of its own clock"

# In test mode both pins bypass their synchronizers into the top's reset
# copies, and the tester holds them steady while the chains shift. Since
# every flop takes its reset synchronously, that bypass ends in the D input
# of a copy register and shows as no crossing in either mode (the shift
# mode only shifts chains and is not searched), so it has no entry here.

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during placement, so the RTL's scan inputs are unread and its scan outputs tied low"

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = [
    "dma_data[26]", "dma_data[27]", "dma_data[28]", "dma_data[29]", "dma_data[30]", "dma_data[31]",
    "dma_data[58]", "dma_data[59]", "dma_data[60]", "dma_data[61]", "dma_data[62]", "dma_data[63]",
    "dma_data[90]", "dma_data[91]", "dma_data[92]", "dma_data[93]", "dma_data[94]", "dma_data[95]",
    "dma_data[122]", "dma_data[123]", "dma_data[124]", "dma_data[125]", "dma_data[126]", "dma_data[127]"
]
reason = "bits 31:26 of each DMA lane are reserved and ignored"

[[allow]]
what = "unread_input"
names = [
    "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"
]
reason = "AXI4-Lite addresses are word addresses, so bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = [
    "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
    "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
    "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"
]
reason = "no writable register field lies above bit 15, so the upper data half and its byte strobes are ignored"

# Outputs that the specification fixes at zero
[[allow]]
what = "constant_output"
names = [
    "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]",
    "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]",
    "res_data[62]", "res_data[63]"
]
reason = "bits 63:50 of a result word are zero"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers only OKAY (00) or SLVERR (10), so bit 0 of each response is zero"

# Power from the sustained workload
[power]
workload = "test=workload"

# Bench faults, planted in the patched copy of the sources
[[fault]]
patch = "tests/faults/eco_reset_keeps_sync.patch"
fails = "bench:run/test=reset_core,seed=3"

[[fault]]
patch = "tests/faults/eco_unmapped_okay.patch"
fails = "bench:run/test=errors,seed=9"
