# Tile constraints, function mode

# Core clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]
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

# Scan enable held off
# The flow sets IRE_SCAN_FREE and leaves the scan enable free, so that its repair also sees the hold of the shift paths.
if {[info exists ::env(IRE_SCAN_FREE)]} {
    # Give paths from scan_en five core periods for setup, with hold at the launch edge. scan_en changes only around
    # shift, which runs at 40 ns, and the shift mode's own constraints time it there.
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold 4 -from [get_ports scan_en]
} else {
    # Function mode: every scan flop takes its functional input and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Views for the top are written with IRE_VIEWS set, because a driving cell would be counted into every arc of the model.
set_max_fanout 20 [current_design]
if {![info exists ::env(IRE_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# SRAM read data
# DOUT of the top's SRAMs arrives straight from the macro pins, about 70 um away.
set_input_delay {*}$core -max 5.50 [get_ports {smp_a* smp_b*}]
set_input_delay {*}$core -min 1.45 [get_ports {smp_a* smp_b*}]

# Sample control, coefficients and thresholds
set feeder [get_ports {smp_valid smp_sel smp_sub* smp_tag* coef_* thr_*}]
set_input_delay {*}$core -max 1.20 $feeder
set_input_delay {*}$core -min 0.10 $feeder

# Synchronized core reset
set_input_delay {*}$core -max 2.50 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.10 [get_ports rst_core_n]

# Results
set results [get_ports res_*]
set_output_delay {*}$core -max 2.00 $results
set_output_delay {*}$core -min 0.00 $results

# Scan ports
set_input_delay {*}$core -max 3.00 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0.10 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 2.70 [get_ports scan_out*]
set_output_delay {*}$core -min 0.00 [get_ports scan_out*]
