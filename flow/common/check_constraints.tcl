# Constraint check

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Read the block's own constraints again, so that a command that matches
# nothing warns in this log
read_sdc $::env(FLOW_SDC)

# Fail on unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set problems [sta::redirect_string_end]
if { $problems != "" } {
  puts $problems
  utl::error FLW 20 "$stage: the constraints leave paths untimed."
}
puts "$stage: every endpoint is constrained and every register clocked"
