# A tile die one site wider than the fixed outline

# Read the tile and widen its die
read_db $::env(FAULT_DB)
set fault_block [ord::get_db_block]
set fault_die [$fault_block getDieArea]
$fault_block setDieArea [odb::new_Rect [$fault_die xMin] [$fault_die yMin] \
  [expr {[$fault_die xMax] + 480}] [$fault_die yMax]]

# Read the tile geometry, which must stop
source [file join [file dirname [info script]] ../../flow/common/geometry.tcl]
