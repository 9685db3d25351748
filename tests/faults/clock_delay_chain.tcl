# Clock root behind a chain of sixteen delay cells

# Find the clock port and the point where its pin lies
set fault_block [ord::get_db_block]
set fault_port [$fault_block findBTerm clk_core]
set fault_root [$fault_port getNet]
set fault_box [$fault_port getBBox]
set fault_x [$fault_box xMin]
set fault_y [$fault_box yMin]

# Move every load of the root to a new net
set fault_loads [odb::dbNet_create $fault_block fault_clock_late]
foreach fault_iterm [$fault_root getITerms] {
    $fault_iterm disconnect
    $fault_iterm connect $fault_loads
}

# Join the two nets through the chain, placed at the pin
set fault_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set fault_net $fault_root
for {set fault_index 0} {$fault_index < 16} {incr fault_index} {
    set fault_cell [odb::dbInst_create $fault_block $fault_master fault_delay_$fault_index]
    $fault_cell setLocation $fault_x $fault_y
    $fault_cell setPlacementStatus PLACED
    [$fault_cell findITerm A] connect $fault_net
    if {$fault_index == 15} {
        set fault_net $fault_loads
    } else {
        set fault_net [odb::dbNet_create $fault_block fault_clock_$fault_index]
    }
    [$fault_cell findITerm X] connect $fault_net
}
puts "Put sixteen delay cells between clk_core and its tree"
