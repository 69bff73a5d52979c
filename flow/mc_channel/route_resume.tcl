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
# The stepped route of route run 16's pass 42 stopped with DRT-1231 on a scan
# enable pin that has its access point in the database, and again with pin
# access worked out anew. As in the ECO, the net of such a pin loses its wire
# and the route starts again.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  if {[env_var_exists_and_non_empty ROUTE_STEPS]} {
    set failed [catch {
      log_cmd detailed_route -no_pin_access -single_step_dr {*}$arguments
      source $::env(ROUTE_STEPS_TCL)
    } message]
  } else {
    set failed [catch {log_cmd detailed_route -no_pin_access {*}$arguments} message]
  }
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt == 8 || ![llength $pins]} { error $message }
  foreach {match name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error $message }
    set net [$iterm getNet]
    utl::info FLW 1172 "Pin $name without access point: net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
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
