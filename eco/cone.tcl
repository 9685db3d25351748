# Fan-in cones of changed registers

# Reads the patched RTL's synthesis (ECO_SYNTH_DB) and writes, for each
# register that ECO_REGISTERS names (as the RTL does, u_regs/flag[1]), the gates between its D pin and the
# registers, macros, tie cells and ports that feed it, into ECO_CONE. The
# cone's leaves are named as the database names them, so that the ECO can
# find them in the signed-off layout. Gate and net names of the synthesis
# are only labels here.
read_db $::env(ECO_SYNTH_DB)
set block [ord::get_db_block]

proc cone_leaf_kind { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    return inst
  }
  if { [string match sg13g2_tie* [$master getName]] } {
    return tie
  }
  return gate
}

# Walk back from each D pin
set gates {}
set leaves {}
array set seen_net {}
array set seen_gate {}
set targets {}
foreach register $::env(ECO_REGISTERS) {
  set found 0
  set prefix [string map {[ \\[ ] \\]} $register]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string first $prefix $name] != 0 || [string index $name [string length $prefix]] ni {{} $} } {
      continue
    }
    set data [$inst findITerm D]
    if { $data == "NULL" || [$data getNet] == "NULL" } {
      utl::error FLW 60 "[$inst getName] has no connected D pin."
    }
    lappend targets [list [$inst getName] D [[$data getNet] getName]]
    set pending [list [$data getNet]]
    while { $pending != {} } {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if { [info exists seen_net([$net getName])] } {
        continue
      }
      set seen_net([$net getName]) 1
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "NULL" } {
        set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] == "INPUT" ? [$bterm getName] : [continue]} }]
        if { [llength $ports] != 1 } {
          utl::error FLW 61 "Net [$net getName] of the cone has no driver."
        }
        lappend leaves [list [$net getName] port [lindex $ports 0] {}]
        continue
      }
      set source [$driver getInst]
      set kind [cone_leaf_kind $source]
      if { $kind == "inst" } {
        lappend leaves [list [$net getName] inst [$source getName] [[$driver getMTerm] getName]]
        continue
      }
      if { $kind == "tie" } {
        lappend leaves [list [$net getName] tie [[$source getMaster] getName] [[$driver getMTerm] getName]]
        continue
      }
      if { [info exists seen_gate([$source getName])] } {
        continue
      }
      set seen_gate([$source getName]) 1
      set pins {}
      foreach iterm [$source getITerms] {
        set pin_net [$iterm getNet]
        if { $pin_net == "NULL" || [$pin_net getSigType] in {POWER GROUND} } {
          continue
        }
        lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
        if { [$iterm isInputSignal] } {
          lappend pending $pin_net
        }
      }
      lappend gates [list [$source getName] [[$source getMaster] getName] $pins]
    }
    incr found
  }
  if { $found != 1 } {
    utl::error FLW 62 "$register names $found registers of the synthesis, not one."
  }
}

# Write the cones
set out [open $::env(ECO_CONE) w]
puts $out "# Written by eco/cone.tcl from [file tail $::env(ECO_SYNTH_DB)]"
puts $out [list set cone_targets $targets]
puts $out [list set cone_gates $gates]
puts $out [list set cone_leaves $leaves]
close $out
puts "Cone: [llength $targets] registers, [llength $gates] gates, [llength $leaves] leaves"
foreach target $targets {
  puts "  register [lindex $target 0]"
}
foreach leaf $leaves {
  puts "  leaf [lrange $leaf 1 end]"
}
