# Late ECO on the finished top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::ire_dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_procs.tcl]

# Margins on this stage's figures. Before routing, setup and hold as
# extracted here equal sign-off's (top run r30: -0.023 ns and -0.008 ns on
# both sides), but the whole top is routed again after the edits, and that
# moves them: on top run r31 (margins 0.05 and 0.03) sign-off read setup
# -0.051 ns on two read-back endpoints whose o21ai_1 selects were left
# alone, and hold -0.0003 ns at res_valid's scan input, +0.031 ns here
# before routing. Sign-off times port-register arrivals without the late
# derate and its mean stood 0.076 ns below this script's divided by 1.05
# (r30), so a register at 0.41 ns after the mean here stands about 0.47 ns
# after it there, against 0.5 allowed.
set setup_margin 0.3
set hold_margin 0.06
set port_limit 0.41
set ::ire_port_margin 0.39
# Slow-corner delay that a buffer's new input wire costs, per micron: a
# level-3 sg13g2_buf_16 with about 1 mm of leaf wire took 0.22 ns, of
# which about 0.1 ns is the cell (r30)
set ::ire_wire_delay 0.0002

set ::ire_port_pins [ire_port_clock_pins]
ire_extract 6_fix_before

# Note each cell's master and each net
array set before {}
array set ::ire_old_nets {}
foreach net [$block getNets] {
  set ::ire_old_nets([$net getName]) 1
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers

# Feed late port-register groups from higher up (P)
ire_late_groups $port_limit
ire_new_net_loads

# Buffer weak drivers within the setup margin (S)
ire_weak_drivers $setup_margin fix_drive
ire_new_net_loads

# Delay data pins within the hold margin (H)
ire_hold_cells $hold_margin fix_hold
ire_new_net_loads
set ::ire_port_pins [ire_port_clock_pins]
ire_report 6_fix_after_edits

# Legalize the new cells alone, with every placed cell kept where it is
ire_legalize before 200
if { [info exists ::env(IRE_FIX_EDIT_ONLY)] && $::env(IRE_FIX_EDIT_ONLY) } {
  orfs_write_db $::env(RESULTS_DIR)/6_fix_edit.odb
  exit
}

# Route the whole top again on the same placement
ire_route_all 6_fix
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
ire_extract 6_fix_after
