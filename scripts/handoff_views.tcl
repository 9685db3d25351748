#!/bin/sh
# Hand-off Liberty and LEF views of one level

# Run in OpenROAD with the arguments in the environment \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -exit -threads ${HANDOFF_THREADS:-2} "$0"

set here [file dirname [file normalize [info script]]]
source $here/read_design.tcl

if {[catch {
    parse_options {top "" corner slow level "" sdc "" spef "" out build/handoff lef ""}
    set level $option(level)
    set corner $option(corner)
    foreach key {level sdc spef} {
        if {$option($key) eq ""} {
            error "no -$key given"
        }
    }

    # Read the layout and its parasitics at the one corner loaded
    set block [read_design $corner]
    if {[$block getName] ne $level} {
        error "the database holds [$block getName], not $level"
    }
    read_parasitics $option(spef)

    # Read the function mode's constraints without a driving cell on the inputs
    # A driving cell would be counted into every arc of the model.
    unset -nocomplain ::env(IRE_SCAN_FREE)
    set ::env(IRE_VIEWS) 1
    set ::clock_tree_built 1
    puts "Reading $option(sdc)"
    read_sdc $option(sdc)
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # Write the timing model and, when asked, the abstract
    file mkdir $option(out)
    set path $option(out)/${level}_$corner.lib
    write_timing_model $path
    puts "Wrote $path"
    if {$option(lef) ne ""} {
        write_abstract_lef -bloat_occupied_layers $option(lef)
        puts "Wrote $option(lef)"
    }
} message]} {
    puts "Error: $message"
    puts "HANDOFF VIEWS FAIL"
    exit 1
}
puts "HANDOFF VIEWS PASS"
exit 0
