# One cell on the worst setup path 2 ns slower

# Find the cell arcs of the worst setup path
set fault_end [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
if {$fault_end eq ""} {
    error "found no setup path to slow down"
}
set fault_pins {}
foreach fault_point [get_property $fault_end points] {
    lappend fault_pins [get_property $fault_point pin]
}
set fault_arcs {}
for {set fault_index 1} {$fault_index < [llength $fault_pins]} {incr fault_index} {
    set fault_from [lindex $fault_pins [expr {$fault_index - 1}]]
    set fault_to [lindex $fault_pins $fault_index]
    if {[get_property $fault_from direction] eq "input" && [get_property $fault_to direction] eq "output"
        && [get_full_name [get_cells -of_objects $fault_from]] eq [get_full_name [get_cells -of_objects $fault_to]]} {
        lappend fault_arcs [list $fault_from $fault_to]
    }
}
if {[llength $fault_arcs] == 0} {
    error "the worst setup path passes no cell"
}

# Give the middle one a delay of 2 ns
lassign [lindex $fault_arcs [expr {[llength $fault_arcs] / 2}]] fault_from fault_to
set_assigned_delay -cell -from $fault_from -to $fault_to 2.0
puts [format "Slowed %s to %s to 2 ns on the path to %s, slack %.3f ns before" \
    [get_full_name $fault_from] [get_full_name $fault_to] \
    [get_full_name [get_property $fault_end endpoint]] [get_property $fault_end slack]]
