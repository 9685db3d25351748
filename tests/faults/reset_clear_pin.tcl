# The dma_ready flop cleared by the core reset synchronizer, 5 ns late

# Find the flop and the synchronizer's output net
set fault_flop [lindex [get_cells -quiet {u_dma_in/dma_ready*}] 0]
if {$fault_flop eq ""} {
    error "found no dma_ready flop"
}
set fault_name [get_full_name $fault_flop]
set fault_net [get_nets -of_objects [get_pins {u_core_reset/stage2_n$_DFF_P_/Q}]]

# Move its clear pin from its tie to the synchronizer and slow the clear arc
set fault_pin [get_pins $fault_name/RESET_B]
disconnect_pin [get_nets -of_objects $fault_pin] $fault_pin
connect_pin $fault_net $fault_pin
set_assigned_delay -cell -from $fault_pin -to [get_pins $fault_name/Q] 5.0

# The clear pin kept the constant of its tie, which disables the clear arc,
# since the timer does not propagate constants again after connect_pin: a
# case analysis set and unset on the pin makes it
set_case_analysis 1 $fault_pin
unset_case_analysis $fault_pin
puts "Cleared $fault_name from [get_full_name $fault_net], clear arc 5 ns"
