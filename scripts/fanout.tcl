#!/bin/sh
# Fanout through buffers

# Run in OpenROAD with the arguments in the environment \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -exit -threads 2 "$0"

source [file join [file dirname [info script]] read_design.tcl]

# Count the real loads of a net, looking through buffers and inverters
proc count_loads {net} {
    global kind
    set loads 0
    set stages 0
    set clock 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        switch $kind($name) {
            repeater {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lassign [count_loads [$output getNet]] more deeper clocked
                        incr loads $more
                        set stages [expr {max($stages, $deeper + 1)}]
                        set clock [expr {$clock || $clocked}]
                    }
                }
            }
            diode {}
            default {
                if {[lsearch -exact $kind($name,clock_pins) [[$iterm getMTerm] getName]] >= 0} {
                    set clock 1
                }
                incr loads
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return [list $loads $stages $clock]
}

if {[catch {
    parse_options {top "" limit 20 corner slow rows 10}
    set limit $option(limit)
    set block [read_design $option(corner)]

    # Sort cell masters into repeaters, diodes and loads
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[info exists kind($name)]} {
            continue
        }
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr outputs
            }
        }
        set cell [get_lib_cells -quiet */$name]
        set kind($name,clock_pins) {}
        if {$outputs == 0} {
            set kind($name) diode
        } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set kind($name) repeater
        } else {
            set kind($name) load
            if {$cell ne ""} {
                foreach pin [get_lib_pins -of_objects $cell] {
                    if {[get_property $pin is_clock]} {
                        lappend kind($name,clock_pins) [get_name $pin]
                    }
                }
            }
        }
    }

    # Walk every register output, leaving out macros
    set registers {}
    foreach register [all_registers -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            lappend registers $inst
        }
    }
    puts "Counting the loads of [llength $registers] registers through buffers and inverters"
    set rows {}
    set clock_drivers {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set direct 0
            foreach sink [$net getITerms] {
                if {[$sink getIoType] eq "INPUT"} {
                    incr direct
                }
            }
            lassign [count_loads $net] loads stages clock
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$clock} {
                lappend clock_drivers $pin
                continue
            }
            lappend rows [list $loads $direct $stages $pin [$net getName]]
        }
    }
    if {[llength $rows] == 0} {
        error "no register output found"
    }
    foreach pin $clock_drivers {
        puts "Skipped $pin, which drives a clock pin"
    }

    # Report the worst ten
    set rows [lsort -integer -decreasing -index 0 $rows]
    set shown [expr {$option(rows) - 1}]
    puts [format "%-6s %-7s %-7s %-50s %s" loads direct levels "register pin" net]
    foreach row [lrange $rows 0 $shown] {
        lassign $row loads direct stages pin net
        puts [format "%-6d %-7d %-7d %-50s %s" $loads $direct $stages $pin $net]
    }

    # Judge against the specification's limit
    set over {}
    foreach row $rows {
        if {[lindex $row 0] > $limit} {
            lappend over $row
        }
    }
    puts "Register outputs: [llength $rows], worst fanout [lindex $rows 0 0], limit $limit"
    if {[llength $over] > 0} {
        puts "[llength $over] register outputs drive more than $limit loads"
        puts "FANOUT FAIL"
        exit 1
    }
    puts "FANOUT PASS"
} message]} {
    puts "Error: $message"
    puts "FANOUT FAIL"
    exit 1
}
exit 0
