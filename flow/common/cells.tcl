# Cell counts by stage

# Sort a master into buffer, flop, clock gate, tie, logic, or physical
# (filler, decap, antenna diode), which is not counted.
proc cell_kind { name } {
  switch -regexp -- $name {
    {_(fill|decap|antennanp)} { return physical }
    {_(buf|dlygate)}          { return buffer }
    {_s?df}                   { return flop }
    {_s?lgcp}                 { return gate }
    {_tie}                    { return tie }
    default                   { return logic }
  }
}

# Print the counts and the area of one database, and its units
proc report_cells { file } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  array set count {buffer 0 flop 0 gate 0 tie 0 logic 0 physical 0 macro 0}
  array set area {buffer 0.0 flop 0.0 gate 0.0 tie 0.0 logic 0.0 physical 0.0 macro 0.0}
  array set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set kind macro
    } else {
      set kind [cell_kind [$master getName]]
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { $kind != "physical" && $kind != "buffer" } {
      set unit [lindex [split [$inst getName] "/."] 0]
      if { ![regexp {^u_} $unit] } {
        set unit (top)
      }
      incr units($unit)
    }
  }
  set cells [expr {$count(buffer) + $count(flop) + $count(gate) + $count(tie) + $count(logic)}]
  set cell_area [expr {$area(buffer) + $area(flop) + $area(gate) + $area(tie) + $area(logic)}]
  puts [format "%-24s %7d cells %10.0f um2, without buffers %7d cells %10.0f um2" \
    [file tail $file] $cells $cell_area [expr {$cells - $count(buffer)}] \
    [expr {$cell_area - $area(buffer)}]]
  puts [format "%24s flops %d, clock gates %d, buffers %d, ties %d, macros %d" \
    "" $count(flop) $count(gate) $count(buffer) $count(tie) $count(macro)]
  set line ""
  foreach unit [lsort [array names units]] {
    if { $units($unit) < 10 && $unit != "(top)" } {
      incr units((top)) $units($unit)
      continue
    }
  }
  foreach unit [lsort [array names units]] {
    if { $units($unit) >= 10 || $unit == "(top)" } {
      append line " $unit $units($unit)"
    }
  }
  puts [format "%24s cells by unit, without buffers:%s" "" $line]
  odb::dbDatabase_destroy $db
}

foreach stage {1_synth 2_floorplan 3_place 4_cts 5_route 6_final} {
  set file $::env(RESULTS_DIR)/$stage.odb
  if { [file exists $file] } {
    report_cells $file
  }
}
