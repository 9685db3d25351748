# Design reading for the check scripts

# Parse options from CHECK_ARGS into ::option, the last word being the design
proc parse_options {defaults {lists {}}} {
    array set ::option $defaults
    set lists [concat {lef lib fault} $lists]
    foreach key $lists {
        set ::option($key) {}
    }
    set words [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
    while {[llength $words] > 1} {
        set words [lassign $words flag value]
        set key [string trimleft $flag -]
        if {![info exists ::option($key)]} {
            error "unknown option $flag"
        }
        if {$key in $lists} {
            lappend ::option($key) $value
        } else {
            set ::option($key) $value
        }
    }
    if {[llength $words] != 1} {
        error "no design given (a .odb, or a .v netlist with -top NAME)"
    }
    set ::option(design) [lindex $words 0]
}

# List the kit's Liberty files by corner
proc kit_libraries {corner} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    switch $corner {
        slow {return [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]}
        fast {return [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]}
        typ {return [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]}
    }
    error "unknown corner $corner"
}

# Read a database or a netlist, its Liberty views, then any fault edits
proc read_design {corner} {
    set design $::option(design)
    if {![file readable $design]} {
        error "cannot read $design"
    }
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    puts "Reading $design"
    if {[file extension $design] eq ".odb"} {
        read_db $design
        foreach lib [concat [kit_libraries $corner] $::option(lib)] {
            read_liberty $lib
        }
    } else {
        if {$::option(top) eq ""} {
            error "a netlist needs -top NAME"
        }
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach lef $::option(lef) {
            read_lef $lef
        }
        foreach lib [concat [kit_libraries $corner] $::option(lib)] {
            read_liberty $lib
        }
        read_verilog $design
        link_design $::option(top)
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$design holds no block"
    }

    # Check every cell master against Liberty
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used([$master getName]) [$master getType]
    }
    foreach name [array names used] {
        if {$used($name) in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} && [get_lib_cells -quiet */$name] eq ""} {
            error "no Liberty view of $name"
        }
    }

    # Apply deliberate faults
    foreach fault $::option(fault) {
        puts "Applying fault $fault"
        source $fault
    }
    return $block
}

# Find an instance's pin by name
proc instance_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}
