#!/bin/sh
# Clock insertion delay and skew

# Run in OpenROAD with the arguments in the environment \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -exit -threads 2 "$0"

set here [file dirname [file normalize [info script]]]
source $here/read_design.tcl

if {[catch {
    parse_options {top "" corner slow out "" sdc "" spef "" limit 4.6 clock clk_core} {block}
    set block [read_design $option(corner)]
    set level [$block getName]
    set out [expr {$option(out) eq "" ? "build/checks/clock_latency_$level" : $option(out)}]
    file mkdir $out

    # Read the constraints written beside the database
    set sdc [expr {$option(sdc) eq "" ? "[file rootname $option(design)].sdc" : $option(sdc)}]
    if {![file readable $sdc]} {
        error "cannot read $sdc"
    }
    puts "Reading $sdc"
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Read or estimate parasitics
    if {$option(spef) ne ""} {
        puts "Reading $option(spef)"
        read_spef $option(spef)
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        puts "Estimated parasitics from placement"
    }

    # Read the latency inside hardened blocks
    foreach path $option(block) {
        if {[catch {open $path} file]} {
            error "cannot read $path"
        }
        set master [file rootname [file tail $path]]
        while {[gets $file line] >= 0} {
            lassign $line pin earliest latest
            set inner($master,$pin) [list $earliest $latest]
        }
        close $file
        puts "Read the insertion delay inside $master from $path"
    }

    # Collect clock pins of registers and macros
    set sinks [all_registers -edge_triggered -clock_pins]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict set macros [[$inst getMaster] getName] 1
        }
    }
    foreach master [dict keys $macros] {
        set clock_pins {}
        foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
            if {[get_property $lib_pin is_clock]} {
                lappend clock_pins [get_name $lib_pin]
            }
        }
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
            if {[get_property $pin lib_pin_name] in $clock_pins} {
                lappend sinks $pin
            }
        }
    }
    set unique {}
    foreach pin $sinks {
        dict set unique [get_full_name $pin] $pin
    }
    set sinks [dict values $unique]
    puts "Found [llength $sinks] clock pins of registers and macros"

    # With extracted parasitics, every net of the clock network must be
    # annotated: walk back from each sink through the pins that carry a
    # clock, and fail on a driver that the SPEF left out
    if {$option(spef) ne ""} {
        with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        set unannotated {}
        foreach line [split $report "\n"] {
            # The report escapes a slash inside a flat name, get_full_name does not
            set name [string map [list "\\/" "/"] [string trim $line]]
            if {$name ne "" && ![string match "Found *" $name]} {
                dict set unannotated $name 1
            }
        }
        set seen {}
        set missing {}
        set queue $sinks
        while {[llength $queue] > 0} {
            set pin [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
                continue
            }
            dict set seen [get_full_name $net] 1
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {[dict exists $unannotated [get_full_name $driver]]} {
                    lappend missing "[get_full_name $net] (driven by [get_full_name $driver])"
                }
                foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                    if {[llength [get_property $input clocks]] > 0} {
                        lappend queue $input
                    }
                }
            }
        }
        puts "Clock network: [dict size $seen] nets, [llength $missing] without parasitics"
        if {[llength $missing] > 0} {
            foreach net [lrange $missing 0 9] {
                puts "  no parasitics on $net"
            }
            error "[llength $missing] clock nets have no parasitics in $option(spef)"
        }
    }

    # Measure each pin's late arrival of the rising edge, adding the inside of blocks
    foreach pin $sinks {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "[get_full_name $pin] has [llength $clocks] clocks"
        }
        set clock [get_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "[get_full_name $pin] has no arrival"
        }
        set earliest $arrival
        set latest $arrival
        set inst [get_property [get_cells -of_objects $pin] ref_name]
        set key $inst,[get_property $pin lib_pin_name]
        set group registers
        if {[info exists inner($key)]} {
            lassign $inner($key) inside_earliest inside_latest
            set earliest [expr {$arrival + $inside_earliest}]
            set latest [expr {$arrival + $inside_latest}]
            set group "$inst blocks"
        } elseif {[string match RM_IHPSG13_* $inst]} {
            set group SRAMs
        } elseif {[dict exists $macros $inst]} {
            error "no insertion delay inside $inst (give -block with its .latency file)"
        }
        lappend arrivals($clock) [list $earliest $latest [get_full_name $pin] $group]
    }

    # Report each clock and judge the core clock
    set failed 0
    set file [open $out/$level.latency w]
    foreach clock [lsort [array names arrivals]] {
        set rows [lsort -real -index 1 $arrivals($clock)]
        set first [lsort -real -index 0 $arrivals($clock)]
        set earliest [lindex $first 0 0]
        set latest [lindex $rows end 1]
        puts "Clock $clock: [llength $rows] pins"
        puts [format "  earliest %.3f ns at %s" $earliest [lindex $first 0 2]]
        puts [format "  latest   %.3f ns at %s" $latest [lindex $rows end 2]]
        puts [format "  skew     %.3f ns" [expr {$latest - $earliest}]]
        foreach group {registers SRAMs "ire_tile blocks"} {
            set members [lsearch -all -inline -exact -index 3 $rows $group]
            if {[llength $members] > 0} {
                puts [format "  %-16s %5d pins, latest %.3f ns, earliest %.3f ns" $group [llength $members] \
                    [lindex [lsort -real -index 1 $members] end 1] [lindex [lsort -real -index 0 $members] 0 0]]
            }
        }
        puts $file [format "%s %.4f %.4f" $clock $earliest $latest]
        if {$clock eq $option(clock)} {
            if {$latest > $option(limit)} {
                puts [format "  insertion delay %.3f ns exceeds the limit of %.2f ns" $latest $option(limit)]
                set failed 1
            } else {
                puts [format "  insertion delay %.3f ns is within the limit of %.2f ns" $latest $option(limit)]
            }
        }
    }
    close $file
    if {![info exists arrivals($option(clock))]} {
        error "no pin is clocked by $option(clock)"
    }
    if {$failed} {
        puts "CLOCK LATENCY FAIL"
        exit 1
    }
    puts "CLOCK LATENCY PASS"
} message]} {
    puts "Error: $message"
    puts "CLOCK LATENCY FAIL"
    exit 1
}
exit 0
