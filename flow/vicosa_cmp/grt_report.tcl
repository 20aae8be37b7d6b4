# ============================================================================
# grt_report.tcl  Slew and hold repair and report after global routing
# ============================================================================

source flow/common/stage_report.tcl
source flow/vicosa_cmp/clock_report.tcl

# ----------------------------------------------------------------------------
# Slew, setup and hold repair
# ----------------------------------------------------------------------------

# The stage runs with SKIP_INCREMENTAL_REPAIR, and the repair is made here in
# three steps, each followed by an incremental route. With the strip stages
# the setup misses on the routed wire lengths are single long nets (the core
# reset fan-out to its group registers, lane_ready into the head gates),
# -160.7 ps at SS in run 56, which the placement estimate had put at -29.4 ps.
estimate_parasitics -global_routing
report_stage 5_1_grt_unrepaired
report_partition_clocks 5_1_grt_unrepaired

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source flow/vicosa_cmp/lane_hops.tcl
repair_hold_outside_lane_hops -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# The flow wrote its guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_1_grt
report_partition_clocks 5_1_grt
