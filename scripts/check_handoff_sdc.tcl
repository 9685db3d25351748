#!/bin/sh
# Read-back of hand-off constraints against the hand-off netlist

# Run in OpenSTA with the arguments in the environment \
exec env CHECK_ARGS="$*" sta -no_init -no_splash -exit -threads ${HANDOFF_THREADS:-2} "$0"

set here [file dirname [file normalize [info script]]]
source $here/read_design.tcl

if {[catch {
    parse_options {top "" corner slow sdc ""}
    set netlist $option(design)
    set sdc $option(sdc)
    foreach path [concat [kit_libraries $option(corner)] $option(lib) [list $netlist $sdc]] {
        if {![file readable $path]} {
            error "cannot read $path"
        }
    }

    # Refuse constraints that lean on another file or on the sign-off tool
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach pattern {{^\s*source\s} {^\s*read_sdc\s} {at_mean_arrival} {-reference_pin}} {
        if {[regexp -line -- $pattern $text line]} {
            error "$sdc is not standalone: $line"
        }
    }

    # Link the netlist with its cells' and macros' views
    foreach library [concat [kit_libraries $option(corner)] $option(lib)] {
        read_liberty $library
    }
    puts "Reading $netlist"
    read_verilog $netlist
    link_design $option(top)
    puts "Linked $option(top): [llength [get_cells *]] instances, [llength [get_ports *]] ports"

    # Read the constraints, keeping every message
    puts "Reading $sdc"
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} problem]
    set messages [sta::redirect_string_end]
    if {$status} {
        error "$sdc stops: $problem"
    }
    set warnings [lsearch -all -inline -regexp [split $messages \n] {Warning|Error}]
    foreach line $warnings {
        puts "  $line"
    }
    if {[llength $warnings] > 0} {
        error "$sdc gives [llength $warnings] warnings, such as an object that the netlist lacks"
    }
    puts "Every object of $sdc is in the netlist"

    # Look for endpoints without a check, unclocked registers and loops
    sta::redirect_string_begin
    check_setup -verbose
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts [join [lrange [split $report \n] 0 20] \n]
        error "check_setup finds faults, unconstrained endpoints among them"
    }
    puts "check_setup is clean: every endpoint is constrained"
} message]} {
    puts "Error: $message"
    puts "HANDOFF SDC CHECK FAIL"
    exit 1
}
puts "HANDOFF SDC CHECK PASS"
exit 0
