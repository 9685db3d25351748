# Top constraints, function mode

# Core clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]

# Control clock
# clk_ctrl is divided by two outside the block and rises with every other clk_core edge.
# It is a clock of its own port with a common zero edge, so transfers with clk_core get one 7.5 ns period.
create_clock -name clk_ctrl -period 15.0 -waveform {0.0 7.5} [get_ports clk_ctrl]

# Clock tree and uncertainty
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls held off
# Function mode: the reset synchronizers are in the path and the SRAM enables are free.
set_case_analysis 0 [get_ports test_mode]

# The flow sets IRE_SCAN_FREE and leaves the scan enable free, so that its repair also sees the hold of the shift paths.
if {[info exists ::env(IRE_SCAN_FREE)]} {
    # Give paths from scan_en five core periods for setup, with hold at the launch edge. scan_en changes only around
    # shift, which runs at 40 ns, and the shift mode's own constraints time it there.
    # clk_ctrl registers get three of their own periods, with hold at the launch edge as well.
    set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk_core]
    set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk_core]
    set_multicycle_path -setup 3 -from [get_ports scan_en] -to [get_clocks clk_ctrl]
    set_multicycle_path -hold -end 2 -from [get_ports scan_en] -to [get_clocks clk_ctrl]
} else {
    # Function mode: every scan flop takes its functional input and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Views for chip integration are written with IRE_VIEWS set, because a driving cell would be counted into every arc of the model.
set_max_fanout 20 [current_design]
if {![info exists ::env(IRE_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# DMA link, west
set_input_delay {*}$core -max 3.00 [get_ports {dma_valid dma_sof dma_data*}]
set_input_delay {*}$core -min 0.10 [get_ports {dma_valid dma_sof dma_data*}]
set_output_delay {*}$core -max 2.70 [get_ports dma_ready]
set_output_delay {*}$core -min 0.00 [get_ports dma_ready]

# Frame code, west
set_input_delay {*}$core -max 4.10 [get_ports {code_valid code_phase*}]
set_input_delay {*}$core -min 0.10 [get_ports {code_valid code_phase*}]

# Result link, east
set_input_delay {*}$core -max 3.00 [get_ports res_ready]
set_input_delay {*}$core -min 0.10 [get_ports res_ready]
set_output_delay {*}$core -max 2.70 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0.00 [get_ports {res_valid res_data*}]

# AXI4-Lite, north, on the control clock
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$ctrl -max 6.75 $axi_inputs
set_input_delay {*}$ctrl -min 0.10 $axi_inputs
set_output_delay {*}$ctrl -max 6.75 $axi_outputs
set_output_delay {*}$ctrl -min 0.00 $axi_outputs

# SRAM BIST, north
set bist_inputs [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$core -max 3.00 $bist_inputs
set_input_delay {*}$core -min 0.10 $bist_inputs
set_output_delay {*}$core -max 2.70 [get_ports {bist_ack bist_dout*}]
set_output_delay {*}$core -min 0.00 [get_ports {bist_ack bist_dout*}]

# Scan and test ports, south
set_input_delay {*}$core -max 3.00 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0.10 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 2.70 [get_ports scan_out*]
set_output_delay {*}$core -min 0.00 [get_ports scan_out*]

# Reset pins, south
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ctrl 0.0 [get_ports rst_ctrl_n]

# Both resets are asynchronous at the pins and reach only the first stage of their two-stage synchronizers.
# Bound that wire to one core period, whatever the clock latency, to keep the synchronizers near the pins.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
# The second stage absorbs a first stage that is late or metastable, so the hold check at the pins carries no meaning.
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
