#!/bin/sh
# Broken copy of a database

# Run in OpenROAD with the arguments in the environment \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -exit -threads 2 "$0"

source [file join [file dirname [info script]] read_design.tcl]

if {[catch {
    parse_options {top "" corner slow out ""}
    if {[file extension $option(design)] ne ".odb" || [llength $option(fault)] == 0} {
        error "give a .odb and at least one -fault"
    }
    read_design $option(corner)

    # Write over the input unless told otherwise
    set out [expr {$option(out) eq "" ? $option(design) : $option(out)}]
    write_db $out
    puts "Wrote $out with [join $option(fault) {, }]"
} message]} {
    puts "Error: $message"
    exit 1
}
exit 0
