#!/bin/sh
# Scan shift through every chain

# Run in OpenROAD with the arguments in the environment \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -exit -threads 2 "$0"

set here [file dirname [file normalize [info script]]]
source $here/read_design.tcl
source $here/simulation.tcl

# Collect the chain elements that a net reaches through buffers and inverters
proc chain_sinks {net inverted} {
    global kind
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        switch -glob -- "$kind($master),$pin" {
            buffer,* -
            inverter,* {
                set flip [expr {$kind($master) eq "inverter"}]
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend sinks {*}[chain_sinks [$output getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
            scan,SCD {
                lappend sinks [list flop $inst $inverted]
            }
            latch,D {
                lappend sinks [list latch $inst $inverted]
            }
            block,scan_in* {
                lappend sinks [list block $iterm $inverted]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend sinks [list port $bterm $inverted]
        }
    }
    return $sinks
}

# Follow one chain from its scan input port to a scan output port
proc trace_chain {bterm} {
    global block_chains on_chain
    set outputs [list [list [$bterm getNet] 0]]
    set length 0
    set first ""
    set order {}
    while 1 {
        set sinks {}
        foreach output $outputs {
            lappend sinks {*}[chain_sinks {*}$output]
        }
        set where [[lindex $outputs 0 0] getName]
        if {[llength $sinks] == 0} {
            error "the chain from [$bterm getName] ends at net $where, which reaches no scan input or scan output"
        }
        if {[llength $sinks] > 1} {
            set names {}
            foreach sink $sinks {
                lassign $sink type object
                switch $type {
                    port {lappend names [$object getName]}
                    block {lappend names "[[$object getInst] getName]/[[$object getMTerm] getName]"}
                    default {lappend names [$object getName]}
                }
            }
            error "the chain from [$bterm getName] forks at net $where into [join $names {, }]"
        }
        lassign [lindex $sinks 0] type object inverted
        set outputs {}
        switch $type {
            port {
                return [list [$object getName] $length $inverted $first $order]
            }
            block {
                set inst [$object getInst]
                set master [[$inst getMaster] getName]
                set input [[$object getMTerm] getName]
                if {![info exists block_chains($master,$input)]} {
                    error "no chain of $master starts at $input (give -block with its .chains file)"
                }
                lassign $block_chains($master,$input) output inner flip
                incr length $inner
                for {set bit 0} {$bit < $inner} {incr bit} {
                    lappend order "[$inst getName] $input flop $bit"
                }
                set net [[instance_pin $inst $output] getNet]
                if {$net eq "NULL"} {
                    error "[$inst getName]/$output drives nothing"
                }
                lappend outputs [list $net [expr {$inverted ^ $flip}]]
                puts "  passes [$inst getName] from $input to $output, $inner flops"
            }
            default {
                set inst $object
                if {[info exists on_chain([$inst getName])]} {
                    error "the chain from [$bterm getName] meets [$inst getName] a second time"
                }
                set on_chain([$inst getName]) [$bterm getName]
                if {$type eq "flop"} {
                    incr length
                    lappend order [$inst getName]
                    if {$first eq ""} {
                        set first [$inst getName]
                    }
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                        set flip [expr {[[$iterm getMTerm] getName] eq "Q_N"}]
                        lappend outputs [list [$iterm getNet] [expr {$inverted ^ $flip}]]
                    }
                }
                if {[llength $outputs] == 0} {
                    error "[$inst getName] drives nothing"
                }
            }
        }
    }
}

# Escape an instance name as write_verilog does
proc verilog_name {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

if {[catch {
    parse_options {top "" corner slow out "" period 40 core_period 7.5 capture_lead ""} {block}
    set block [read_design $option(corner)]
    set level [$block getName]
    set out [expr {$option(out) eq "" ? "build/checks/scan_shift_$level" : $option(out)}]
    file mkdir $out

    # Sort cell masters by their part in a chain
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[info exists kind($name)]} {
            continue
        }
        set pins {}
        foreach mterm [$master getMTerms] {
            lappend pins [$mterm getName]
        }
        set cell [get_lib_cells -quiet */$name]
        if {[$master getType] eq "BLOCK"} {
            set kind($name) block
        } elseif {[$master isSequential] && "GCLK" in $pins} {
            set kind($name) gate
        } elseif {[$master isSequential] && "SCD" in $pins && "SCE" in $pins} {
            set kind($name) scan
        } elseif {[$master isSequential] && "D" in $pins && ("GATE" in $pins || "GATE_N" in $pins)} {
            set kind($name) latch
        } elseif {[$master isSequential]} {
            set kind($name) register
        } elseif {$cell ne "" && [get_property $cell is_buffer]} {
            set kind($name) buffer
        } elseif {$cell ne "" && [get_property $cell is_inverter]} {
            set kind($name) inverter
        } else {
            set kind($name) other
        }
    }

    # Read the chains of hardened blocks
    foreach path $option(block) {
        if {[catch {open $path} file]} {
            error "cannot read $path"
        }
        set master [file rootname [file tail $path]]
        while {[gets $file line] >= 0} {
            lassign $line input output length inverted
            set block_chains($master,$input) [list $output $length $inverted]
        }
        close $file
        puts "Read the chains of $master from $path"
    }

    # Trace every chain
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            lappend inputs [list $index $bterm]
        }
    }
    if {[llength $inputs] == 0} {
        error "$level has no scan_in port"
    }
    set chains {}
    foreach entry [lsort -integer -index 0 $inputs] {
        lassign $entry index bterm
        puts "Tracing the chain from scan_in\[$index\]"
        lassign [trace_chain $bterm] output length inverted first order
        set chain_order($index) $order
        puts "  ends at $output after $length flops[expr {$inverted ? ", inverted" : ""}]"
        if {$output ne "scan_out\[$index\]"} {
            error "the chain from scan_in\[$index\] ends at $output"
        }
        if {$length == 0} {
            error "the chain from scan_in\[$index\] holds no flop"
        }
        lappend chains [list $index $length $inverted]
    }

    # Count the scan flops left out
    set scan_flops 0
    set plain_flops 0
    set gates 0
    set missing {}
    foreach inst [$block getInsts] {
        switch $kind([[$inst getMaster] getName]) {
            scan {
                incr scan_flops
                if {![info exists on_chain([$inst getName])]} {
                    lappend missing [$inst getName]
                }
            }
            register {
                incr plain_flops
            }
            gate {
                incr gates
            }
        }
    }
    puts "Scan flops: $scan_flops, on no chain: [llength $missing], registers without scan: $plain_flops, clock gates: $gates"
    if {[llength $missing] > 0} {
        error "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
    }

    # Save the chains for the level above, and each chain's flops from its scan input
    set file [open $out/$level.chains w]
    foreach chain $chains {
        lassign $chain index length inverted
        puts $file "scan_in\[$index\] scan_out\[$index\] $length $inverted"
    }
    close $file
    set file [open $out/$level.order w]
    foreach chain $chains {
        lassign $chain index
        set position 0
        foreach name $chain_order($index) {
            puts $file "scan_in\[$index\] $position $name"
            incr position
        }
    }
    close $file

    # Write the netlist flat, without supplies
    set netlist $out/$level.v
    write_verilog $netlist
    puts "Wrote $netlist"

    # Find the SRAM enables to watch
    set enables {}
    foreach inst [$block getInsts] {
        if {[string match "RM_IHPSG13_1P_*" [[$inst getMaster] getName]]} {
            foreach pin {A_MEN A_BIST_MEN} {
                lappend enables "dut.[verilog_name [$inst getName]].$pin"
            }
        }
    }
    puts "Watching [llength $enables] SRAM enables"

    # Connect every port: clocks, held controls, scan ports, quiet data
    set widths {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set bit 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
            dict set widths $name [expr {$bit + 1}]
        }
        dict set directions $name [$bterm getIoType]
    }
    set connections {}
    dict for {name width} $widths {
        if {[dict get $directions $name] ne "INPUT"} {
            if {$name eq "scan_out"} {
                lappend connections ".scan_out (scan_out)"
            }
            continue
        }
        switch -glob $name {
            clk_* {lappend connections ".$name (clock)"}
            scan_en {lappend connections ".scan_en (scan_en)"}
            rst_*_n -
            test_mode {lappend connections ".$name ({$width{1'b1}})"}
            scan_in {lappend connections ".scan_in (scan_in)"}
            default {lappend connections ".$name ({$width{1'b0}})"}
        }
    }
    if {![dict exists $widths scan_en]} {
        error "$level has no scan_en port"
    }
    set ports [dict get $widths scan_in]

    # Time scan_en as the tester does
    # The multicycle paths from scan_en in func mode rest on this protocol: scan_en changes only while the
    # clocks are quiet, at least one core period after a rising edge and five core periods before the next.
    set period [expr {double($option(period))}]
    set core_period [expr {double($option(core_period))}]
    set lead [expr {5 * $core_period}]
    set capture_lead [expr {$option(capture_lead) eq "" ? $lead : double($option(capture_lead))}]
    set start [expr {max($period / 4, $lead - $period / 2)}]
    set quiet [expr {max($period / 2, $core_period - $period / 2)}]
    set resume [expr {max(0.0, $lead - $period / 2)}]
    if {$capture_lead != $lead} {
        puts "Moving the fall of scan_en to $capture_lead ns before the capture edge"
    }

    # Write the bench
    set longest 0
    foreach chain $chains {
        set longest [expr {max($longest, [lindex $chain 1])}]
    }
    set cycles [expr {$longest + 64}]
    set bench scan_shift_$level
    set file [open $out/$bench.v w]
    puts $file "// Scan shift bench of $level, generated by scripts/scan_shift.tcl"
    puts $file ""
    puts $file "`timescale 1ns/1ps"
    puts $file ""
    puts $file "module $bench;"
    puts $file ""
    puts $file "    localparam real PERIOD = $period;"
    puts $file "    localparam real CORE_PERIOD = $core_period;"
    puts $file "    localparam real LEAD = 5 * CORE_PERIOD;"
    puts $file "    localparam real CAPTURE_LEAD = $capture_lead;"
    puts $file "    localparam real START = $start;"
    puts $file "    localparam real QUIET = $quiet;"
    puts $file "    localparam real RESUME = $resume;"
    puts $file "    localparam integer CYCLES = $cycles;"
    puts $file "    localparam integer MARK = 9;"
    puts $file ""
    puts $file "    reg clock;"
    puts $file "    reg scan_en;"
    puts $file "    reg \[[expr {$ports - 1}]:0\] scan_in;"
    puts $file "    wire \[[expr {$ports - 1}]:0\] scan_out;"
    puts $file "    reg \[8*6-1:0\] stage;"
    puts $file "    reg unloading;"
    puts $file "    integer cycle;"
    puts $file "    integer errors;"
    puts $file "    integer enable_errors;"
    puts $file "    integer protocol_errors;"
    puts $file "    integer changes;"
    puts $file "    integer captures;"
    puts $file "    reg watching;"
    puts $file "    reg changed;"
    puts $file "    real last_edge;"
    puts $file "    real last_change;"
    puts $file "    real closest_before;"
    puts $file "    real closest_after;"
    puts $file "    integer run \[0:[expr {$ports - 1}]\];"
    puts $file "    integer arrival \[0:[expr {$ports - 1}]\];"
    puts $file "    integer wrong \[0:[expr {$ports - 1}]\];"
    puts $file "    integer differ \[0:[expr {$ports - 1}]\];"
    puts $file "    integer unknown \[0:[expr {$ports - 1}]\];"
    puts $file ""
    puts $file "    $level dut ("
    puts $file "        [join $connections ",\n        "]"
    puts $file "    );"
    puts $file ""
    puts $file "    // Shift 0011 repeated, with five ones from cycle MARK as a marker"
    puts $file "    function pattern(input integer k);"
    puts $file "        pattern = (k >= MARK && k < MARK + 5) ? 1'b1 : ((k % 4) >= 2);"
    puts $file "    endfunction"
    puts $file ""
    puts $file "    // Check one chain after a rising edge"
    puts $file "    // The first length bits out of a chain are its state before the shift. They are judged only"
    puts $file "    // against the flushed pattern after the capture, to count what the capture changed."
    puts $file "    task judge(input integer index, input integer length, input integer inverted);"
    puts $file "        reg expected;"
    puts $file "        begin"
    puts $file "            if (cycle < length) begin"
    puts $file "                if (unloading && scan_out\[index\] !== (pattern(CYCLES - length + cycle + 1) ^ inverted\[0\]))"
    puts $file "                    differ\[index\] = differ\[index\] + 1;"
    puts $file "                if (unloading && scan_out\[index\] !== 1'b0 && scan_out\[index\] !== 1'b1) begin"
    puts $file "                    unknown\[index\] = unknown\[index\] + 1;"
    puts $file "                    \$display(\"unknown capture: chain %0d, bit %0d out\", index, cycle);"
    puts $file "                end"
    puts $file "            end else begin"
    puts $file "                if (scan_out\[index\] === (1'b1 ^ inverted\[0\]))"
    puts $file "                    run\[index\] = run\[index\] + 1;"
    puts $file "                else"
    puts $file "                    run\[index\] = 0;"
    puts $file "                if (run\[index\] == 5 && arrival\[index\] < 0)"
    puts $file "                    arrival\[index\] = cycle - MARK - 3;"
    puts $file "                expected = pattern(cycle - length + 1) ^ inverted\[0\];"
    puts $file "                if (scan_out\[index\] !== expected) begin"
    puts $file "                    errors = errors + 1;"
    puts $file "                    wrong\[index\] = wrong\[index\] + 1;"
    puts $file "                    if (errors <= 20)"
    puts $file "                        \$display(\"scan_out\[%0d\] is %b after cycle %0d of the %0s, expected %b\", index, scan_out\[index\], cycle, stage, expected);"
    puts $file "                end"
    puts $file "            end"
    puts $file "        end"
    puts $file "    endtask"
    puts $file ""
    puts $file "    // Judge every chain"
    puts $file "    task judge_all;"
    puts $file "        begin"
    foreach chain $chains {
        lassign $chain index length inverted
        puts $file "            judge($index, $length, $inverted);"
    }
    puts $file "        end"
    puts $file "    endtask"
    puts $file ""
    puts $file "    // Start a shift pass"
    puts $file "    task restart;"
    puts $file "        begin"
    foreach chain $chains {
        lassign $chain index
        puts $file "            run\[$index\] = 0;"
        puts $file "            arrival\[$index\] = -1;"
        puts $file "            wrong\[$index\] = 0;"
        puts $file "            differ\[$index\] = 0;"
        puts $file "            unknown\[$index\] = 0;"
    }
    puts $file "        end"
    puts $file "    endtask"
    puts $file ""
    puts $file "    // Shift one cycle"
    puts $file "    task shift_once;"
    puts $file "        begin"
    foreach chain $chains {
        lassign $chain index
        puts $file "            scan_in\[$index\] = pattern(cycle);"
    }
    puts $file "            #(PERIOD / 2);"
    puts $file "            watch;"
    puts $file "            clock = 1'b1;"
    puts $file "            #(PERIOD / 2);"
    puts $file "            clock = 1'b0;"
    puts $file "            watch;"
    puts $file "            judge_all;"
    puts $file "        end"
    puts $file "    endtask"
    puts $file ""
    puts $file "    // Report every chain after a shift pass"
    puts $file "    task summarize;"
    puts $file "        begin"
    foreach chain $chains {
        lassign $chain index length
        puts $file "            if (wrong\[$index\] == 0 && arrival\[$index\] == $length)"
        puts $file "                \$display(\"chain $index, %0s: marker after %0d cycles, as its $length flops give\", stage, arrival\[$index\]);"
        puts $file "            else if (arrival\[$index\] < 0)"
        puts $file "                \$display(\"chain $index, %0s BROKEN: marker never seen for $length flops, %0d bits wrong\", stage, wrong\[$index\]);"
        puts $file "            else"
        puts $file "                \$display(\"chain $index, %0s BROKEN: marker after %0d cycles for $length flops, %0d bits wrong\", stage, arrival\[$index\], wrong\[$index\]);"
        puts $file "            if (unloading)"
        puts $file "                \$display(\"chain $index, %0s: %0d of $length captured bits differ from the flushed pattern, %0d unknown\", stage, differ\[$index\], unknown\[$index\]);"
    }
    puts $file "        end"
    puts $file "    endtask"
    puts $file ""
    puts $file "    // Check that every SRAM enable stays low once the held inputs have settled"
    puts $file "    // test_mode holds them low whatever scan_en does, so the watch covers the capture as well."
    puts $file "    task watch;"
    puts $file "        begin"
    foreach enable $enables {
        puts $file "            if (watching && $enable !== 1'b0) begin"
        puts $file "                enable_errors = enable_errors + 1;"
        puts $file "                if (enable_errors <= 20)"
        puts $file "                    \$display(\"$enable is %b at %0.2f ns\", $enable, \$realtime);"
        puts $file "            end"
    }
    puts $file "        end"
    puts $file "    endtask"
    puts $file ""
    foreach enable $enables {
        puts $file "    always @($enable) watch;"
    }
    puts $file ""
    puts $file "    // Check every scan_en change against the rising clock edges around it"
    puts $file "    // The change at time 0 is set up by the initial block."
    puts $file "    always @(scan_en) begin"
    puts $file "        if (\$realtime > 0.0) begin"
    puts $file "            changes = changes + 1;"
    puts $file "            if (last_edge >= 0.0) begin"
    puts $file "                closest_after = (\$realtime - last_edge < closest_after) ? \$realtime - last_edge : closest_after;"
    puts $file "                if (\$realtime - last_edge < CORE_PERIOD) begin"
    puts $file "                    protocol_errors = protocol_errors + 1;"
    puts $file "                    \$display(\"PROTOCOL VIOLATION: scan_en changed to %b at %0.2f ns, %0.2f ns after the rising clock edge at %0.2f ns, not one core period (%0.2f ns)\","
    puts $file "                        scan_en, \$realtime, \$realtime - last_edge, last_edge, CORE_PERIOD);"
    puts $file "                end"
    puts $file "            end"
    puts $file "            last_change = \$realtime;"
    puts $file "            changed = 1'b1;"
    puts $file "        end"
    puts $file "    end"
    puts $file ""
    puts $file "    always @(posedge clock) begin"
    puts $file "        if (changed) begin"
    puts $file "            closest_before = (\$realtime - last_change < closest_before) ? \$realtime - last_change : closest_before;"
    puts $file "            if (\$realtime - last_change < LEAD) begin"
    puts $file "                protocol_errors = protocol_errors + 1;"
    puts $file "                \$display(\"PROTOCOL VIOLATION: scan_en changed to %b at %0.2f ns, %0.2f ns before the rising clock edge at %0.2f ns, not five core periods (%0.2f ns)\","
    puts $file "                    scan_en, last_change, \$realtime - last_change, \$realtime, LEAD);"
    puts $file "            end"
    puts $file "        end"
    puts $file "        if (scan_en === 1'b0)"
    puts $file "            captures = captures + 1;"
    puts $file "        changed = 1'b0;"
    puts $file "        last_edge = \$realtime;"
    puts $file "    end"
    puts $file ""
    puts $file "    initial begin"
    puts $file "        errors = 0;"
    puts $file "        enable_errors = 0;"
    puts $file "        protocol_errors = 0;"
    puts $file "        changes = 0;"
    puts $file "        captures = 0;"
    puts $file "        last_edge = -1.0;"
    puts $file "        closest_before = 1.0e9;"
    puts $file "        closest_after = 1.0e9;"
    puts $file "        watching = 1'b0;"
    puts $file "        unloading = 1'b0;"
    puts $file "        stage = \"flush\";"
    puts $file "        clock = 1'b0;"
    puts $file "        scan_en = 1'b1;"
    puts $file "        last_change = 0.0;"
    puts $file "        changed = 1'b1;"
    puts $file "        scan_in = 0;"
    puts $file "        #(START);"
    puts $file "        watching = 1'b1;"
    puts $file "        watch;"
    puts $file ""
    puts $file "        // Flush every chain with scan_en high"
    puts $file "        restart;"
    puts $file "        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1)"
    puts $file "            shift_once;"
    puts $file "        summarize;"
    puts $file ""
    puts $file "        // Capture once with scan_en low, changing it only while the clock is quiet"
    puts $file "        #(QUIET);"
    puts $file "        scan_en = 1'b0;"
    puts $file "        #(CAPTURE_LEAD);"
    puts $file "        watch;"
    puts $file "        clock = 1'b1;"
    puts $file "        #(PERIOD / 2);"
    puts $file "        clock = 1'b0;"
    puts $file "        watch;"
    puts $file "        #(QUIET);"
    puts $file "        scan_en = 1'b1;"
    puts $file ""
    puts $file "        // Shift the captured state out while the pattern flushes again"
    puts $file "        restart;"
    puts $file "        unloading = 1'b1;"
    puts $file "        stage = \"unload\";"
    puts $file "        cycle = 0;"
    puts $file "        judge_all;"
    puts $file "        #(RESUME);"
    puts $file "        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1)"
    puts $file "            shift_once;"
    puts $file "        summarize;"
    puts $file ""
    puts $file "        \$display(\"shifted %0d cycles at %0.1f ns before the capture and %0d after it, watched [llength $enables] SRAM enables\", CYCLES, PERIOD, CYCLES);"
    puts $file "        \$display(\"scan_en changed %0d times, at least %0.2f ns before and %0.2f ns after a rising clock edge\", changes, closest_before, closest_after);"
    puts $file "        if (captures != 1)"
    puts $file "            \$display(\"expected one capture edge with scan_en low, saw %0d\", captures);"
    puts $file "        if (protocol_errors > 0)"
    puts $file "            \$display(\"scan_en broke the test protocol %0d times\", protocol_errors);"
    puts $file "        if (enable_errors > 0)"
    puts $file "            \$display(\"SRAM enables were not low in %0d samples\", enable_errors);"
    puts $file "        if (errors == 0 && enable_errors == 0 && protocol_errors == 0 && captures == 1)"
    puts $file "            \$display(\"RESULT PASS\");"
    puts $file "        else"
    puts $file "            \$display(\"RESULT FAIL\");"
    puts $file "        \$finish;"
    puts $file "    end"
    puts $file ""
    puts $file "endmodule"
    close $file

    # Simulate with the block netlists beside their chain files
    set sources [list $out/$bench.v $netlist]
    foreach path $option(block) {
        lappend sources [file rootname $path].v
    }
    set output [run_icarus $out $bench [concat $sources [write_cell_models $out]]]

    # Name the flops whose captured bit came out unknown
    # The first bit out of a chain is the flop nearest its scan output.
    set file [open $out/unknown_captures.txt w]
    set unknown_count 0
    foreach line $output {
        if {[regexp {^unknown capture: chain ([0-9]+), bit ([0-9]+) out$} $line -> index bit]} {
            set order $chain_order($index)
            puts $file "scan_out\[$index\] bit $bit: [lindex $order [expr {[llength $order] - 1 - $bit}]]"
            incr unknown_count
        }
    }
    close $file
    puts "Unknown captured bits: $unknown_count, listed in $out/unknown_captures.txt"
    if {[lsearch -exact $output "RESULT PASS"] < 0} {
        puts "SCAN SHIFT FAIL"
        exit 1
    }
    puts "SCAN SHIFT PASS"
} message]} {
    puts "Error: $message"
    puts "SCAN SHIFT FAIL"
    exit 1
}
exit 0
