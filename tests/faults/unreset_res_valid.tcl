# Register behind res_valid holding its state without a reset

# Walk back from the port through buffers to the register
set fault_block [ord::get_db_block]
set fault_net [[$fault_block findBTerm res_valid] getNet]
while 1 {
    set fault_driver {}
    foreach fault_iterm [$fault_net getITerms] {
        if {[$fault_iterm getIoType] eq "OUTPUT"} {
            set fault_driver [$fault_iterm getInst]
        }
    }
    if {$fault_driver eq ""} {
        error "res_valid has no driving cell"
    }
    if {[[$fault_driver getMaster] isSequential]} {
        break
    }
    set fault_net [[$fault_driver findITerm A] getNet]
}

# Hold its reset pin high from a tie cell
set fault_tie [odb::dbInst_create $fault_block [[ord::get_db] findMaster sg13g2_tiehi] fault_tie]
set fault_high [odb::dbNet_create $fault_block fault_high]
[$fault_tie findITerm L_HI] connect $fault_high
set fault_reset [$fault_driver findITerm RESET_B]
$fault_reset disconnect
$fault_reset connect $fault_high

# Feed its output back to its data input
set fault_data [$fault_driver findITerm D]
$fault_data disconnect
$fault_data connect [[$fault_driver findITerm Q] getNet]
puts "Tied the reset of [$fault_driver getName] high and fed its Q back to D"
