# Top constraints, scan shift mode

# Clocks from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ctrl -period 40.0 [get_ports clk_ctrl]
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

# Test controls held on
# Shift mode: scan flops take their scan inputs and clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins bypass their synchronizers and every SRAM enable is held low.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_max_fanout 20 [current_design]
if {![info exists ::env(IRE_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# Control domain ports, a quarter period each way
set control_inputs [get_ports -filter "direction == input" {rst_ctrl_n axi_*}]
set control_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$ctrl -max 10.0 $control_inputs
set_input_delay {*}$ctrl -min 0.10 $control_inputs
set_output_delay {*}$ctrl -max 10.0 $control_outputs
set_output_delay {*}$ctrl -min 0.00 $control_outputs

# Every other port, a quarter period each way
set core_inputs [get_ports -filter "direction == input" {rst_core_n scan_en test_mode scan_in* dma_* code_* res_* bist_*}]
set core_outputs [get_ports -filter "direction == output" {scan_out* dma_* res_* bist_*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.10 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.00 $core_outputs
