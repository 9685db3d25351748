# Tile timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract as sign-off does at the slow corner
# Sign-off takes the extraction rules' capacitance times 1.12 for maximum RC.
# The flow's own final report reads them at 1.0, and passed the tile at
# +0.126 ns where sign-off found -0.343 ns (tile run t9), so the ECO repairs
# on the scaled figures.
proc ire_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/$name.spef
  # Each factor scales by itself over the last one given, so set it back
  adjust_rc -cc_factor 1 -gndc_factor 1
  read_spef $::env(RESULTS_DIR)/$name.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
ire_extract 5_eco_before

# Open the layout for edits
set block [ord::get_db_block]
remove_fillers

# Buffer the scan ports
# The chains are stitched after the ports get their buffers, so each scan
# input met its first flop directly and each scan output shared its last
# flop's net with logic (sign-off's port_buffers, tile run t9).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match scan_* $name] || $name == "scan_en" } {
    continue
  }
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if { [llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]] } {
    continue
  }
  # The port's net keeps the port's name, or the netlist loses the buffer
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block $buffer_master ${label}_buffer]
  $bterm disconnect
  $net rename ${label}_core
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "Buffered $buffered scan ports"

# Repair on the extracted figures and route the whole tile again, then
# extract once more. Routing again moves a path's slack: on tile run t16,
# repaired to a margin of 0.2 ns on the draft's figures, one path came out
# at -0.382 ns, behind a buf_1 that the new routes left with 1.1 ns of
# delay. So the repair keeps 0.5 ns of setup margin, and a second round
# repairs and routes again if the routed tile still misses.
proc ire_repair_and_route { setup_margin } {
  repair_design -slew_margin 30
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement

  # The router read the first routing's wires back, and an untouched
  # output's wire stopped it with DRT-1010 (tile run t10). With only the
  # changed nets' wires taken off, it began at 334,000 violations against
  # the first routing's 16,700 and did not come down (tile run t11).
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.05
  set_global_routing_layer_adjustment Metal4 0.15
  set_routing_layers -signal Metal2-Metal4 -clock Metal3-Metal4
  global_route -congestion_iterations 30 -verbose
  # Repair antennas with a margin, since sign-off found a ratio of 214 on a
  # net that the router's own check passed (tile run t12)
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  for { set round 1 } { $round <= 4 && [check_antennas] } { incr round } {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Write the database, then report on fresh parasitics
  # Extraction drops the router's patch wires, so it comes after the write.
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}

ire_repair_and_route 0.5
ire_extract 5_eco_after
if { [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 } {
  puts "ECO: the routed tile misses, so it is repaired and routed once more"
  remove_fillers
  ire_repair_and_route 0.3
  ire_extract 5_eco_again
}
