# Icarus runs for the check scripts

# Write the kit's cell models with a clock-to-output delay on every register
# and latch. The models have none, so a flop behind a deeper branch of a
# clock tree would take its neighbour's new value in the same time step.
proc write_cell_models {folder} {
    set models $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    set file [open $models/sg13g2_stdcell.v]
    set text [read $file]
    close $file
    set count [regsub -all {buf \((Q|Q_N), (int_fwire_IQN?)\);} $text {buf #0.1 (\1, \2);} text]
    if {$count == 0} {
        error "found no register output in $models/sg13g2_stdcell.v"
    }
    puts "Gave $count register outputs of the kit's models a delay of 100 ps"

    # Drop the default edge paths, which Icarus refuses once the cell is used
    # (sg13g2_xor2_1). The timing checks stay, since they make the delayed
    # clock and data that the flops' primitives read.
    set kept {}
    set dropped 0
    set lines [split $text "\n"]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*ifnone\s*$} $line] && [regexp {(posedge|negedge)} [lindex $lines [expr {$index + 1}]]]} {
            incr index
            incr dropped
            continue
        }
        lappend kept $line
    }
    set text [join $kept "\n"]
    puts "Dropped $dropped default edge paths"
    set path $folder/sg13g2_stdcell_delayed.v
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    return [list $path $models/sg13g2_udp.v \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
}

# Compile and run a bench, echo its output, and return it
proc run_icarus {folder bench sources} {
    foreach source $sources {
        if {![file readable $source]} {
            error "cannot read $source"
        }
    }
    puts "Compiling $bench with Icarus ([llength $sources] files)"
    set program $folder/$bench.vvp
    if {[catch {exec iverilog -g2012 -DFUNCTIONAL -o $program -s $bench {*}$sources 2>@1} log]} {
        puts $log
        error "iverilog failed"
    }
    puts "Running $bench"
    set pipe [open "|vvp -n $program 2>@1" r]
    set output {}
    while {[gets $pipe line] >= 0} {
        puts $line
        lappend output $line
    }
    if {[catch {close $pipe} message]} {
        error "vvp failed: $message"
    }
    return $output
}
