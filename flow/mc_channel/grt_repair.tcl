# REPAIR ON GLOBAL ROUTES
# Replaces the stock incremental repair (SKIP_INCREMENTAL_REPAIR). Its hold
# repair went on inserting buffers for over 1,000 rounds after the last 23 ps of
# hold TNS stopped moving (worst at the first flop of chain 0, behind
# scan_in[0]), and -max_iterations doesn't stop it. The bound of 2% (about 1,900
# buffers) leaves room for the roughly 1,000 that the useful rounds took (+0.7%).
# Hold cells as after the tree, and the delay cell of the last loop
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells [list HB2xp67_ASAP7_75t_* $::env(HOLD_DELAY_CELL)]]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Legalising the hold cells left one net at 49 fF and 252 ps of slew, and
# -241 ps of setup at SS, after setup repair had reached +2.3 ps (route run 5).
# One more round of design and setup repair follows the last legalisation.
estimate_parasitics -global_routing
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# HOLD BY DELAY CELLS
# repair_timing -hold added no buffer in 900 rounds to the wbf_data pin
# registers at the late end of the tree (RSZ-0064; wbf_data[22] stayed at
# -31.1 ps at FF in route run 7). Each endpoint still short of hold, and with
# setup slack to spare, gets one delay cell in front of it, for up to three
# rounds.
set hold_cell [lindex [get_lib_cells $::env(HOLD_DELAY_CELL)] 0]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }

  # A pin's setup slack updates timing, which frees the path ends above
  set loads {}
  foreach name $ends {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup > $::env(HOLD_DELAY_SETUP_PS)} { lappend loads $pin }
  }
  utl::info FLW 1043 "Hold round $round: delay cells ahead of [llength $loads] endpoints"
  if {![llength $loads]} break
  # Without names insert_buffer crashes (signal 11 in makeNewInstName)
  set index 0
  foreach pin $loads {
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name hold_delay_${round}_$index -net_name hold_delay_net_${round}_$index
    incr index
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
}

# FINAL GLOBAL ROUTE
# The incremental routes after each legalisation do no rip-up rounds, and on
# route run 9 the first of them stopped with GRT-0116 after the full route had
# ended without overflow. They may leave congestion, and this full route with
# its overflow rounds gives the guides that detailed routing reads. It stops
# the stage if overflow remains, after saving the database for a look at the
# congestion. With 30 rounds, route run 18 kept six GCells of overflow by one
# track each at the south-west corner, among the DFI data pins.
if {[catch {global_route -congestion_iterations 100 \
              -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt} message]} {
  write_db $::env(RESULTS_DIR)/5_1_grt_congested.odb
  error $message
}

# SETUP ON THE FINAL ROUTES
# The full route takes new paths for nets that setup repair had judged on the
# incremental routes: on route run 9 setup went from +3.2 to -52.0 ps at SS
# (u_rd_path.ret_pending into fetched and ret_data). A last setup repair reads
# the final routes, and its few edits are routed incrementally, with no
# congestion allowed.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# CHECKS
estimate_parasitics -global_routing
set corner_report $::env(REPORTS_DIR)/5_1_grt_corners.rpt
source $::env(CH_REPORT_CORNERS)
source $::env(CH_CHECK_CHAINS)
