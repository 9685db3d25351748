#!/bin/sh
# Flat timing across the top and its tiles

# Run in OpenSTA with the arguments in the environment \
exec env CHECK_ARGS="$*" sta -no_init -no_splash -exit -threads 2 "$0"

# Parse the options
array set option {
    corner slow
    mode func
    level ire_top
    top_netlist build/signoff/ire_top/layout/final.v
    tile_netlist build/signoff/ire_tile/layout/final.v
    top_spef ""
    tile_spef ""
    parasitics 1
    resets 0
    fault ""
}
set words [expr {[info exists env(CHECK_ARGS)] ? $env(CHECK_ARGS) : ""}]
while {[llength $words] > 1} {
    set words [lassign $words flag value]
    set option([string trimleft $flag -]) $value
}
if {[llength $words] != 0} {
    puts "Error: options come in pairs"
    puts "FLAT TIMING FAIL"
    exit 1
}

# Find a level's extracted parasitics, named by corner with or without its condition
proc default_spef {level corner} {
    set folder build/signoff/$level/parasitics
    set found [glob -nocomplain $folder/$corner.spef $folder/${corner}_*.spef]
    return [expr {[llength $found] > 0 ? [lindex $found 0] : "$folder/$corner.spef"}]
}

# Count the port budgets from the level's own registers: replaces the
# procedure that the constraints call, once they have sourced it
source [file join [file dirname [info script]] clock_reference.tcl]
proc flat_reference {} {
    proc ::at_mean_arrival {clock} {
        set reference [clock_reference $clock $::flat_tiles]
        puts [format "Clock reference of %s: mean %.3f ns over %d registers, %s at %.3f ns" $clock \
            [dict get $reference mean] [dict get $reference registers] [dict get $reference pin] \
            [dict get $reference middle]]
        return [list -clock $clock -reference_pin [get_pins [dict get $reference pin]]]
    }
}

# Worst slack of the paths from each reset synchronizer through the clear arc
# of a flop that it clears into a flop that it does not clear, or to a port.
# The clear pins are found before the arcs are enabled, as the recovery
# checks that the synchronizer's output reaches.
proc reset_arc_slack {check} {
    set synchronizers [get_cells -quiet {u_core_reset/stage2_n$_DFF_P_ u_ctrl_reset/stage2_n$_DFF_P_}]
    if {[llength $synchronizers] != 2} {
        error "found [llength $synchronizers] of the two reset synchronizers' last stages"
    }
    set registers [all_registers -edge_triggered]
    set worst 1e30
    foreach synchronizer $synchronizers {
        set name [get_full_name $synchronizer]
        set clear_pins {}
        set cleared {}
        set recoveries [find_timing_paths -from [get_pins $name/CLK] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $recoveries {
            set pin [get_property $path endpoint]
            if {[get_property $pin lib_pin_name] eq "RESET_B"} {
                lappend clear_pins $pin
                dict set cleared [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
        if {[llength $recoveries] == 0} {
            error "$name reaches no endpoint"
        }
        if {[llength $clear_pins] == 0} {
            puts "$name reaches [llength $recoveries] endpoints and no clear pin"
            continue
        }
        set targets [all_outputs]
        foreach register $registers {
            if {![dict exists $cleared [get_full_name $register]]} {
                lappend targets $register
            }
        }
        sta::set_preset_clr_arcs_enabled 1
        set paths [find_timing_paths -from [get_pins $name/CLK] -through $clear_pins -to $targets \
            -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        puts [format "%s clears %d flops of %d; %d paths through their clear arcs to %d other endpoints" \
            $name [dict size $cleared] [llength $registers] [llength $paths] [llength $targets]]
        # Keep the figures, since a report frees the path ends
        set ends {}
        foreach path $paths {
            lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
        if {[llength $ends] > 0} {
            report_checks -from [get_pins $name/CLK] -through $clear_pins -to [lindex $ends 0 1] \
                -path_delay $check -format full_clock_expanded -digits 3
            foreach end [lrange $ends 0 19] {
                puts [format "  %8.3f ns  %s" {*}$end]
            }
            set failing [llength [lsearch -all -index 0 -regexp $ends {^-}]]
            puts "  $failing endpoints with negative slack"
            set worst [expr {min($worst, [lindex $ends 0 0])}]
        }
        sta::set_preset_clr_arcs_enabled 0
    }
    if {$worst == 1e30} {
        puts "No path runs through a clear arc"
        return ""
    }
    return $worst
}

if {[catch {
    set corner $option(corner)
    set mode $option(mode)
    set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
    switch $corner {
        slow {
            set libraries [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]
            set check max
        }
        fast {
            set libraries [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
            set check min
        }
        default {
            error "unknown corner $corner"
        }
    }
    set top_spef [expr {$option(top_spef) eq "" ? [default_spef ire_top $corner] : $option(top_spef)}]
    set tile_spef [expr {$option(tile_spef) eq "" ? [default_spef ire_tile $corner] : $option(tile_spef)}]
    set level $option(level)
    switch $level {
        ire_top {set netlists [list $option(tile_netlist) $option(top_netlist)]}
        ire_tile {set netlists [list $option(tile_netlist)]}
        default {error "unknown level $level"}
    }
    set sdc constraints/${level}_$mode.sdc
    foreach path [concat $libraries $netlists [list $sdc]] {
        if {![file readable $path]} {
            error "cannot read $path"
        }
    }

    # Link the top with the tile's netlist in place of its model
    puts "Reading the $corner corner's libraries"
    foreach library $libraries {
        read_liberty $library
    }
    puts "Reading [join $netlists { and }]"
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $level
    set tiles {}
    if {$level eq "ire_top"} {
        set tiles [get_cells -filter "ref_name == ire_tile" *]
        puts "Linked ire_top flat with [llength $tiles] tiles"
        if {[llength $tiles] == 0} {
            error "the top holds no ire_tile"
        }
    } else {
        puts "Linked ire_tile alone"
    }

    # Annotate each level's extracted parasitics
    if {$option(parasitics)} {
        set level_spef [expr {$level eq "ire_top" ? $top_spef : $tile_spef}]
        foreach path [list $level_spef $tile_spef] {
            if {![file readable $path]} {
                error "cannot read $path"
            }
        }
        puts "Reading $level_spef"
        read_spef $level_spef
        foreach tile $tiles {
            puts "Reading $tile_spef for [get_full_name $tile]"
            read_spef -path [get_full_name $tile] $tile_spef
        }
        report_parasitic_annotation
    } else {
        puts "note: no parasitics read, so these figures are estimates without wires"
    }

    # Apply the mode's constraints with the clock tree built. The port
    # budgets count from the register nearest the mean clock arrival of the
    # level's own registers, as the level's sign-off takes it: the tiles'
    # registers, which outnumber the top's, are left out of the mean, which
    # is the clock reference that the integration notes give.
    set ::clock_tree_built 1
    set ::flat_tiles [lmap tile $tiles {get_full_name $tile}]
    puts "Reading $sdc"
    set file [open $sdc]
    set text [read $file]
    close $file
    set hook "source /opt/signoff/sdc.tcl"
    if {[string first $hook $text] < 0} {
        error "$sdc does not source the mean clock arrival procedures"
    }
    set copy [file join [pwd] build flat_timing_[pid].sdc]
    file mkdir [file dirname $copy]
    set file [open $copy w]
    puts $file [string map [list $hook "$hook\nflat_reference"] $text]
    close $file
    read_sdc $copy
    file delete $copy

    # Apply a deliberate fault
    if {$option(fault) ne ""} {
        puts "Applying fault $option(fault)"
        source $option(fault)
    }

    # Time only the paths through the clear pins behind the reset synchronizers
    if {$option(resets)} {
        if {!$option(parasitics)} {
            puts "RESET ARC TIMING FAIL (no parasitics)"
            exit 1
        }
        set worst [reset_arc_slack $check]
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        if {$worst eq ""} {
            puts "Worst $kind slack through the clear arcs: none, since no path runs through one"
        } else {
            puts [format "Worst %s slack through the clear arcs %.3f ns" $kind $worst]
        }
        if {$worst ne "" && $worst < 0} {
            puts "RESET ARC TIMING FAIL"
            exit 1
        }
        puts "RESET ARC TIMING PASS"
        exit 0
    }

    # Report the worst path and the slack totals
    report_checks -path_delay $check -format full_clock_expanded -digits 3
    set worst [sta::worst_slack_cmd $check]
    set total [sta::total_negative_slack_cmd $check]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts [format "Flat %s of %s in %s at the %s corner: WNS %.3f ns, TNS %.3f ns" $kind $level $mode $corner \
        [expr {min($worst * 1e9, 0.0)}] [expr {$total * 1e9}]]
    puts [format "Worst %s slack %.3f ns" $kind [expr {$worst * 1e9}]]
    if {!$option(parasitics)} {
        puts "FLAT TIMING FAIL (no parasitics)"
        exit 1
    }
    if {$worst < 0} {
        puts "FLAT TIMING FAIL"
        exit 1
    }
    puts "FLAT TIMING PASS"
} message]} {
    puts "Error: $message"
    puts "FLAT TIMING FAIL"
    exit 1
}
exit 0
