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

# Read extracted parasitics with the divider that their header names
# Fail where a driver with loads is left without parasitics, which happens
# when the database names a net otherwise than the extraction did.
proc read_parasitics {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set file [open $path]
    set divider /
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $file
    puts "Reading $path"
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [split [sta::redirect_string_end] \n]
    set loaded [lsearch -all -inline -regexp $report {^  \S}]
    if {[llength $loaded] > 0} {
        error "[llength $loaded] loads have no parasitics in $path, the first [string trim [lindex $loaded 0]]"
    }
    puts "Every loaded net has parasitics"
}

# List the rows of a sign-off timing table (sta.tsv) that start with a key
proc signoff_rows {path key} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set file [open $path]
    set rows {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq $key} {
            lappend rows [lrange $fields 1 end]
        }
    }
    close $file
    return $rows
}
