utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CH_RESUME_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# PASS DATABASES
file mkdir $::env(CH_SNAPSHOT_DIR)
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $::env(CH_SNAPSHOT_DIR)

# RESUMED ROUTE
# The router keeps the stored wires. On its own schedule its first three
# passes only route what is missing and find the violations (450 each on
# route run 14's pass 16), and its costs then start again from the bottom,
# so with ROUTE_STEPS set the route is stepped instead (route_steps.tcl).
# A stepped route writes no pass databases. Access points come from the
# stored database, except for diodes that antenna repair adds.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
if {[env_var_exists_and_non_empty ROUTE_STEPS]} {
  log_cmd detailed_route -no_pin_access -single_step_dr {*}$arguments
  source $::env(ROUTE_STEPS_TCL)
} else {
  log_cmd detailed_route -no_pin_access {*}$arguments
}

# ANTENNAS
set repair_iterations 0
while {[check_antennas] && $repair_iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr repair_iterations
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
