# Sign-off of the interference rejection engine top
include = ["signoff/ire_top.limits.toml", "flow/ire_top/power_sources.toml"]
design = "designs/ire_top.json"
patience = 4

# clk_ctrl is divided by two from clk_core outside the block, rises with
# every other clk_core edge and is timed together with it, so transfers
# between the two are timed paths of one clk_core period, not crossings
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/ire_top/results/ihp-sg13g2/ire_top/base/1_2_yosys.v"
# The late ECO's flow variant (flow/ire_top/fix.tcl)
odb = "build/ire_top/results/ihp-sg13g2/ire_top/fix/6_final.odb"
gds = "build/ire_top/results/ihp-sg13g2/ire_top/fix/6_final.gds"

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

# Bench faults
[[fault]]
patch = "tests/faults/reset_keeps_sync.patch"
fails = "bench:run/test=reset_core,seed=3"

[[fault]]
patch = "tests/faults/unmapped_okay.patch"
fails = "bench:run/test=errors,seed=9"

[[fault]]
patch = "tests/faults/flush_drops_push.patch"
fails = "bench:run/test=codes"

[[fault]]
patch = "tests/faults/flush_keeps_second.patch"
fails = "bench:run/test=codes"

[[fault]]
patch = "tests/faults/exit_forgets_request.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/bist_ready_late.patch"
fails = "bench:run/test=bist"
