# Clock reference for port budgets

# Tell whether an instance is a macro (a tile or an SRAM)
proc clock_reference_macro {cell} {
    if {[info commands ::ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {$inst ne "NULL"} {
            return [[$inst getMaster] isBlock]
        }
    }
    return [get_property [get_lib_cells -of_objects $cell] is_memory]
}

# List the clock pins of the level's own registers on a clock
# Macros are left out, and so is every register under the hierarchical
# instances named in skip (the tiles of a flat netlist). Only rising-edge
# registers are measured: a falling-edge one stops the measurement, since its
# arrival would count from the other edge.
proc clock_reference_pins {clock {skip {}}} {
    set pins {}
    foreach edge {fall rise} {
        foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock [get_clocks $clock]] {
            set name [get_full_name $pin]
            if {[clock_reference_macro [get_cells -of_objects $pin]]} {
                continue
            }
            set inside 0
            foreach parent $skip {
                if {[string first $parent/ $name] == 0} {
                    set inside 1
                }
            }
            if {$inside} {
                continue
            }
            if {$edge eq "fall"} {
                error "$name is clocked on the falling edge of $clock"
            }
            lappend pins $pin
        }
    }
    return $pins
}

# Measure the reference of one clock in a session with one corner loaded,
# the mode's constraints read and the clocks propagated
# The result is a dict: the registers' count, their mean arrival midway
# between early and late, the latest late arrival, the register nearest the
# mean, and that register's early, late and midway arrival (ns). OpenSTA
# counts a -max budget from the reference register's late arrival and a -min
# budget from its early one.
proc clock_reference {clock {skip {}}} {
    if {[sta::multi_scene]} {
        error "clock_reference needs a session with one corner loaded"
    }
    set clock_object [get_clocks -quiet $clock]
    if {[llength $clock_object] != 1} {
        error "no clock $clock"
    }
    if {![get_property $clock_object is_propagated]} {
        error "clock $clock is not propagated"
    }

    # Measure every register's early and late arrival
    set rows {}
    set total 0.0
    set latest 0.0
    foreach pin [clock_reference_pins $clock $skip] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "[get_full_name $pin] has no arrival of $clock"
        }
        set middle [expr {($early + $late) / 2.0}]
        lappend rows [list [get_full_name $pin] $early $late $middle]
        set total [expr {$total + $middle}]
        set latest [expr {max($latest, $late)}]
    }
    if {[llength $rows] == 0} {
        error "clock $clock reaches no register of the level"
    }
    set mean [expr {$total / [llength $rows]}]

    # Pick the register nearest the mean, by name among equals
    set nearest {}
    set distance 0.0
    foreach row [lsort -index 0 $rows] {
        set off [expr {abs([lindex $row 3] - $mean)}]
        if {$nearest eq "" || $off < $distance} {
            set nearest $row
            set distance $off
        }
    }
    lassign $nearest pin early late middle
    return [dict create clock $clock registers [llength $rows] mean $mean latest $latest \
        pin $pin early $early late $late middle $middle]
}

# Format a reference as one line of clock_reference.txt
proc clock_reference_line {level mode corner reference} {
    dict with reference {
        return [format "%-8s %-5s %-4s %-8s %9d %8.4f %8.4f %8.4f %8.4f %8.4f  %s" $level $mode $corner $clock \
            $registers $mean $latest $early $late $middle $pin]
    }
}

# Name the columns of clock_reference.txt
proc clock_reference_header {} {
    return [format "%-8s %-5s %-4s %-8s %9s %8s %8s %8s %8s %8s  %s" level mode corner clock \
        registers mean latest early late middle register]
}
