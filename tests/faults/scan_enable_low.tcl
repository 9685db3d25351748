# Chain 5 with its first flop's scan enable tied low

# Find the first flop of the chain
set fault_block [ord::get_db_block]
set fault_flop {}
foreach fault_iterm [[[$fault_block findBTerm {scan_in[5]}] getNet] getITerms] {
    if {[[$fault_iterm getMTerm] getName] eq "SCD"} {
        set fault_flop [$fault_iterm getInst]
    }
}
if {$fault_flop eq ""} {
    error "scan_in\[5\] drives no scan input directly"
}

# Tie its scan enable low
set fault_tie [odb::dbInst_create $fault_block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
set fault_low [odb::dbNet_create $fault_block fault_low]
[$fault_tie findITerm L_LO] connect $fault_low
set fault_enable [$fault_flop findITerm SCE]
$fault_enable disconnect
$fault_enable connect $fault_low
puts "Tied the scan enable of [$fault_flop getName] low"
