#!/bin/sh
# Read-back of a hand-off Liberty view against sign-off's port slacks

# Run in OpenSTA with the arguments in the environment \
exec env CHECK_ARGS="$*" sta -no_init -no_splash -exit -threads ${HANDOFF_THREADS:-2} "$0"

set here [file dirname [file normalize [info script]]]
source $here/read_design.tcl

# Write a netlist that places the view once, with a port for each of its pins
proc write_shell {cell path} {
    set ports {}
    set bits {}
    foreach pin [get_lib_pins $cell/*] {
        set name [get_name $pin]
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
            dict set ports $bus direction [get_property $pin direction]
            dict lappend bits $bus $index
        } elseif {![dict exists $ports $name]} {
            dict set ports $name direction [get_property $pin direction]
        }
    }
    set file [open $path w]
    puts $file "module [file tail $cell]_shell ([join [dict keys $ports] {, }]);"
    dict for {name port} $ports {
        set range ""
        if {[dict exists $bits $name]} {
            set indices [dict get $bits $name]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $file "  [dict get $port direction] $range$name;"
    }
    set connections [lmap name [dict keys $ports] {string cat . $name ( $name )}]
    puts $file "  [file tail $cell] u_view ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
}

# Read the constraints' port queries: the ports that a timing exception names,
# and each input's -max delay with its clock
proc constrained_ports {sdc} {
    set file [open $sdc]
    set excepted {}
    set delays {}
    foreach line [split [read $file] \n] {
        set ports {}
        foreach query [regexp -all -inline {\[(?:get_ports|all_inputs)[^\]]*\]} $line] {
            foreach port [eval [string range $query 1 end-1]] {
                lappend ports [get_full_name $port]
            }
        }
        if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s} $line]} {
            lappend excepted {*}$ports
        } elseif {[regexp {^set_input_delay -clock (\S+) -max (\S+)} $line -> clock delay]} {
            foreach port $ports {
                dict set delays $port [list $clock $delay]
            }
        }
    }
    close $file
    return [list [lsort -unique $excepted] $delays]
}

# Read a column of clock_reference.txt for one level, mode and corner
proc reference_figures {path level mode corner column} {
    set file [open $path]
    set header [gets $file]
    set index [lsearch -exact $header $column]
    set figures {}
    while {[gets $file line] >= 0} {
        if {[lrange $line 0 2] eq [list $level $mode $corner]} {
            dict set figures [lindex $line 3] [lindex $line $index]
        }
    }
    close $file
    if {[dict size $figures] == 0} {
        error "$path has no reference of $level in $mode at $corner"
    }
    return $figures
}

# The margin bounds what the view leaves out besides OCV. Its arcs start from
# an ideal edge at the clock pin, where sign-off's sg13g2_buf_4 driver gives
# 0.155 ns of slew at slow; that moves the clock root buffer (sg13g2_buf_16,
# at most 0.57 ns per ns of input slew) by up to 0.09 ns. The drive into the
# clock pin and the interpolation of the load tables add at most 0.01 ns each.
if {[catch {
    parse_options {top "" corner slow mode func level ire_top sdc "" signoff_timing "" reference "" out ""
                   derate 0.05 margin 0.12}
    set corner $option(corner)
    set view $option(design)
    foreach key {sdc signoff_timing reference out} {
        if {$option($key) eq ""} {
            error "no -$key given"
        }
    }

    # Place the view in a shell of its own, driven by the kit's cells
    foreach library [concat [kit_libraries $corner] [list $view]] {
        if {![file readable $library]} {
            error "cannot read $library"
        }
        puts "Reading $library"
        read_liberty $library
    }
    set cell [get_lib_cells -quiet */$option(level)]
    if {[llength $cell] != 1} {
        error "$view holds no cell $option(level)"
    }
    file mkdir $option(out)
    set shell $option(out)/$option(level)_shell.v
    write_shell [get_full_name $cell] $shell
    read_verilog $shell
    link_design $option(level)_shell
    puts "Reading $option(sdc)"
    read_sdc $option(sdc)

    # Read sign-off's worst slack of each port
    # An output is the endpoint of its own checks. An input shows only where
    # it starts the worst path of some endpoint, so sign-off's figure for it
    # may be better than its worst slack.
    set table $option(signoff_timing)/sta.tsv
    set signed {}
    foreach row [signoff_rows $table slack] {
        lassign $row side kind flag slack endpoint startpoint
        if {[string match "output *" $kind]} {
            set port $endpoint
        } elseif {[string first / $startpoint] < 0} {
            set port $startpoint
        } else {
            continue
        }
        set key [list $port $side]
        if {![dict exists $signed $key] || $slack < [dict get $signed $key]} {
            dict set signed $key $slack
        }
    }
    puts "Read [dict size $signed] port slacks from $table"

    # Derive each port's tolerance
    # Both views agree within the margin wherever OCV plays no part. The
    # view's setup and hold arcs of an input hold no derate, so it counts 5%
    # of the path from the port to its register and of that register's
    # insertion less than sign-off does, on the optimistic side only. The
    # insertion is at most the latest arrival C, and since sign-off met setup
    # the path is shorter than the period less the input's delay plus C.
    set latest [reference_figures $option(reference) $option(level) $option(mode) $corner latest]
    lassign [constrained_ports $option(sdc)] skipped input_delays
    set failures {}
    set compared {}
    set rows {}
    foreach key [lsort [dict keys $signed]] {
        lassign $key name side
        set slack [dict get $signed $key]
        set port [get_ports -quiet $name]
        set row [list $name - $side [format %.4f $slack] - - - -]
        if {[llength $port] != 1} {
            lappend failures [concat $row "FAIL: the view has no such pin"]
            continue
        }
        set direction [get_property $port direction]
        lset row 1 $direction
        if {$name in $skipped} {
            lappend rows [concat $row "skipped: a timing exception names it"]
            continue
        }
        set view_slack [get_property $port [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {![string is double -strict $view_slack] || abs($view_slack) > 1e6} {
            lappend failures [concat $row "FAIL: the view times no path"]
            continue
        }
        set difference [expr {$view_slack - $slack}]
        set lowest [format %.4f [expr {-$option(margin)}]]
        set highest $option(margin)
        if {$direction eq "input"} {
            if {![dict exists $input_delays $name]} {
                lappend failures [concat $row "FAIL: the constraints give it no -max delay"]
                continue
            }
            lassign [dict get $input_delays $name] clock delay
            set inside [expr {[get_property [get_clocks $clock] period] - $delay + 2 * [dict get $latest $clock]}]
            set lowest -
            set highest [expr {$option(derate) * $inside + $option(margin)}]
        }
        set row [list $name $direction $side [format %.4f $slack] [format %.4f $view_slack] \
            [format %.4f $difference] $lowest [format %.4f $highest]]
        if {$difference > $highest || ($lowest ne "-" && $difference < $lowest)} {
            lappend failures [concat $row FAIL]
        } else {
            lappend rows [concat $row pass]
        }
        dict lappend compared [list $direction $side] $difference
    }
    set path $option(out)/$option(level)_$option(mode)_$corner.slacks
    set file [open $path w]
    puts $file [format "%-16s %-6s %-4s %9s %9s %10s %9s %9s  %s" port dir side signoff view difference lowest highest verdict]
    foreach row [concat $failures $rows] {
        puts $file [format "%-16s %-6s %-4s %9s %9s %10s %9s %9s  %s" {*}[lrange $row 0 7] [lrange $row 8 end]]
    }
    close $file

    # Report each kind of check
    foreach kind [lsort [dict keys $compared]] {
        set values [dict get $compared $kind]
        puts [format "%-6s %s: %3d ports, view minus sign-off %.4f to %.4f ns" {*}$kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts "Skipped for timing exceptions: [join $skipped {, }]"
    puts "Wrote $path"
    if {[llength $failures] > 0} {
        foreach row [lrange $failures 0 9] {
            puts [format "  %-16s %-6s %-4s %9s %9s %10s %9s %9s  %s" {*}[lrange $row 0 7] [lrange $row 8 end]]
        }
        error "[llength $failures] port checks differ from sign-off beyond their tolerance"
    }
} message]} {
    puts "Error: $message"
    puts "HANDOFF TIMING FAIL"
    exit 1
}
puts "HANDOFF TIMING PASS"
exit 0
