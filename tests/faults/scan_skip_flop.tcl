# A chain with one scan input moved back past its flop's predecessor

# Find three flops in a row, joined directly from Q to SCD
set fault_block [ord::get_db_block]
proc fault_scan_sink {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    return ""
}
set fault_moved ""
foreach fault_inst [$fault_block getInsts] {
    set fault_input [$fault_inst findITerm SCD]
    if {$fault_input eq "NULL" || [$fault_inst findITerm Q] eq "NULL"} {
        continue
    }
    set fault_input_net [$fault_input getNet]
    set fault_from_flop 0
    foreach fault_iterm [$fault_input_net getITerms] {
        if {[[$fault_iterm getMTerm] getName] eq "Q"} {
            set fault_from_flop 1
        }
    }
    set fault_next [fault_scan_sink [[$fault_inst findITerm Q] getNet]]
    if {$fault_from_flop && $fault_next ne ""} {
        set fault_moved $fault_next
        break
    }
}
if {$fault_moved eq ""} {
    error "found no three flops joined directly"
}

# Feed the third flop from the first, so that the second leads nowhere
$fault_moved disconnect
$fault_moved connect $fault_input_net
puts "Moved the scan input of [[$fault_moved getInst] getName] from [$fault_inst getName] to [$fault_input_net getName]"
