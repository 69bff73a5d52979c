# REPAIR ON GLOBAL ROUTES
# Replaces the stock incremental repair (SKIP_INCREMENTAL_REPAIR). Its hold
# repair went on inserting buffers for over 1,000 rounds after the last 23 ps of
# hold TNS stopped moving (worst at the first flop of chain 0, behind
# scan_in[0]), and -max_iterations doesn't stop it. The bound of 2% (about 1,900
# buffers) leaves room for the roughly 1,000 that the useful rounds took (+0.7%).
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Legalising the hold cells left one net at 49 fF and 252 ps of slew, and
# -241 ps of setup at SS, after setup repair had reached +2.3 ps (route run 5).
# One more round of design and setup repair follows the last legalisation.
estimate_parasitics -global_routing
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# CHECKS
estimate_parasitics -global_routing
set corner_report $::env(REPORTS_DIR)/5_1_grt_corners.rpt
source $::env(CH_REPORT_CORNERS)
source $::env(CH_CHECK_CHAINS)
