#!/bin/sh
# Hand-off constraints of one level, mode and corner

# Run in OpenROAD with the arguments in the environment \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -exit -threads ${HANDOFF_THREADS:-2} "$0"

set here [file dirname [file normalize [info script]]]
source $here/read_design.tcl
source $here/clock_reference.tcl

# Give every word of a command its Tcl quoting, except the object queries
proc command_text {words} {
    set text {}
    foreach word $words {
        if {[regexp {^\[.*\]$} $word]} {
            lappend text $word
        } else {
            lappend text [list $word]
        }
    }
    return [join $text " "]
}

# Write a port delay with its budget counted from the reference's numbers
# A -max budget counts from the reference register's late arrival and a -min
# budget from its early one, as OpenSTA takes a -reference_pin.
proc resolved_delay {command words references} {
    set flags {}
    set positional {}
    set clock ""
    set sides {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {
                set clock [lindex $words [incr index]]
                lappend flags -clock $clock
            }
            -reference_pin {
                set marker [lindex $words [incr index]]
            }
            -max - -min {
                lappend sides [string range $word 1 end]
            }
            default {
                if {[string index $word 0] eq "-"} {
                    lappend flags $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    if {![info exists marker]} {
        return [list [command_text [concat [list $command] $words]]]
    }
    if {$marker ne "@$clock" || ![dict exists $references $clock]} {
        error "$command counts from $marker, which is no measured clock"
    }
    if {[llength $positional] != 2} {
        error "cannot read the delay and objects of: $command $words"
    }
    lassign $positional budget objects
    if {$sides eq ""} {
        set sides {max min}
    }
    set lines {}
    foreach side $sides {
        set arrival [dict get $references $clock [expr {$side eq "max" ? "late" : "early"}]]
        set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
        lappend lines [command_text [concat [list $command] $flags [list -$side [format %.4f $delay] $objects]]]
    }
    return $lines
}

# Keep a command of the replayed constraints with its line
proc record {line command args} {
    lappend ::recorded [list $line $command $args]
}

if {[catch {
    parse_options {top "" corner slow mode func level "" sdc "" spef "" out build/handoff reference "" signoff_timing ""}
    set level $option(level)
    set mode $option(mode)
    set corner $option(corner)
    foreach key {level sdc spef reference} {
        if {$option($key) eq ""} {
            error "no -$key given"
        }
    }

    # Read the layout, its parasitics and the mode's constraints as sign-off reads them
    set block [read_design $corner]
    if {[$block getName] ne $level} {
        error "the database holds [$block getName], not $level"
    }
    read_parasitics $option(spef)
    foreach name {IRE_SCAN_FREE IRE_VIEWS} {
        unset -nocomplain ::env($name)
    }
    set ::clock_tree_built 1
    puts "Reading $option(sdc)"
    read_sdc $option(sdc)

    # Measure each clock's reference
    set references {}
    set lines {}
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set reference [clock_reference $clock]
        dict set references $clock $reference
        lappend lines [clock_reference_line $level $mode $corner $reference]
        puts [format "Clock %s at %s in %s: mean %.4f ns over %d registers, reference %s early %.4f late %.4f" \
            $clock $corner $mode [dict get $reference mean] [dict get $reference registers] \
            [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
    }

    # Compare the reference registers with those of sign-off's timing run
    if {$option(signoff_timing) ne ""} {
        set table $option(signoff_timing)/sta.tsv
        set signed {}
        foreach row [signoff_rows $table reference] {
            lassign $row clock pin middle
            dict set signed $clock [list $pin $middle]
        }
        dict for {clock reference} $references {
            if {![dict exists $signed $clock]} {
                error "sign-off's $table names no reference of $clock"
            }
            lassign [dict get $signed $clock] pin middle
            if {$pin ne [dict get $reference pin] || abs($middle - [dict get $reference middle]) > 0.0005} {
                error [format "the reference of %s is %s at %.4f ns, and sign-off's is %s at %.4f ns" $clock \
                    [dict get $reference pin] [dict get $reference middle] $pin $middle]
            }
            puts "Clock $clock: the reference register agrees with sign-off's $table"
        }
    }
    file mkdir [file dirname $option(reference)] $option(out)
    set file [open $option(reference) w]
    puts $file [clock_reference_header]
    puts $file [join $lines \n]
    close $file

    # Replay the constraints in an interpreter of their own, which records every command
    # Object queries return their own text and at_mean_arrival a marker of
    # the clock, so each command can be written back with its budget resolved.
    set replay [interp create]
    set recorded {}
    $replay alias record record
    $replay eval {set ::clock_tree_built 1}
    foreach name {IRE_SCAN_FREE IRE_VIEWS} {
        $replay eval [list unset -nocomplain ::env($name)]
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
                     all_registers current_design} {
        $replay eval [list proc $command {args} "return \"\\\[\[list $command {*}\$args\]\\\]\""]
    }
    foreach command {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
                     set_clock_transition set_clock_groups set_timing_derate set_case_analysis set_multicycle_path
                     set_false_path set_max_delay set_min_delay set_max_fanout set_max_transition set_max_capacitance
                     set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_disable_timing
                     set_clock_gating_check set_ideal_network} {
        $replay eval [list proc $command {args} "record \[dict get \[info frame -1\] line\] $command {*}\$args"]
    }
    $replay eval {
        proc at_mean_arrival {clock} {
            return [list -clock $clock -reference_pin @$clock]
        }
        rename source real_source
        proc source {path} {
            if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
                return
            }
            error "the constraints source $path"
        }
    }
    $replay eval [list real_source $option(sdc)]
    interp delete $replay

    # Write the commands, each after the comments that stand above it in the source
    # Variable settings between a comment and its command are passed over.
    set file [open $option(sdc)]
    set source [split [read $file] \n]
    close $file
    set path $option(out)/${level}_${mode}_$corner.sdc
    set file [open $path w]
    puts $file "# $level constraints, $mode mode, $corner corner"
    puts $file ""
    puts $file "# Generated by scripts/handoff_sdc.tcl from $option(sdc), with the port budgets counted from"
    puts $file "# the clock reference of this corner (clock_reference.txt). Do not edit; run make handoff."
    set written {}
    set count 0
    foreach entry $recorded {
        lassign $entry line command words
        set first $line
        while {$first > 1 && [regexp {^\s*(#|set\s)} [lindex $source [expr {$first - 2}]]]} {
            incr first -1
        }
        if {![dict exists $written $first]} {
            dict set written $first 1
            set comments [lsearch -all -inline -regexp [lrange $source [expr {$first - 1}] [expr {$line - 2}]] {^\s*#}]
            if {[llength $comments] > 0} {
                puts $file ""
                foreach comment $comments {
                    puts $file [string trim $comment]
                }
            }
        }
        if {$command in {set_input_delay set_output_delay}} {
            set texts [resolved_delay $command $words $references]
        } else {
            set texts [list [command_text [concat [list $command] $words]]]
        }
        foreach text $texts {
            puts $file $text
            incr count
        }
    }
    close $file
    puts "Wrote $path with $count commands"
} message]} {
    puts "Error: $message"
    puts "HANDOFF SDC FAIL"
    exit 1
}
puts "HANDOFF SDC PASS"
exit 0
