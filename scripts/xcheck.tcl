#!/bin/sh
# Four-state outputs after reset

# Run in OpenROAD with the arguments in the environment \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -exit -threads 2 "$0"

set here [file dirname [file normalize [info script]]]
source $here/read_design.tcl
source $here/simulation.tcl

if {[catch {
    parse_options {top "" corner slow out ""} {block}
    set block [read_design $option(corner)]
    set level [$block getName]
    set out [expr {$option(out) eq "" ? "build/checks/xcheck_$level" : $option(out)}]
    file mkdir $out

    # Write the netlist flat, without supplies
    set netlist $out/$level.v
    write_verilog $netlist
    puts "Wrote $netlist"

    # Gather the bench, the netlists and the models
    set bench $here/xcheck_$level.v
    if {![file readable $bench]} {
        error "no bench for $level ($bench)"
    }
    set sources [concat [list $bench $netlist] $option(block) [write_cell_models $out]]

    # Simulate and read the verdict
    set output [run_icarus $out xcheck_$level $sources]
    if {[lsearch -exact $output "RESULT PASS"] < 0} {
        puts "XCHECK FAIL"
        exit 1
    }
    puts "XCHECK PASS"
} message]} {
    puts "Error: $message"
    puts "XCHECK FAIL"
    exit 1
}
exit 0
