# Tile constraints, scan shift mode

# Core clock from the tester
create_clock -name clk_core -period 40.0 [get_ports clk_core]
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

# Scan enable held on
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_max_fanout 20 [current_design]
if {![info exists ::env(IRE_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every port, a quarter period each way
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 10.0 $inputs
set_input_delay {*}$core -min 0.10 $inputs
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min 0.00 [all_outputs]
