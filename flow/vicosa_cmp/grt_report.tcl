# ============================================================================
# grt_report.tcl  Slew and hold repair and report after global routing
# ============================================================================

source flow/common/stage_report.tcl
source flow/vicosa_cmp/clock_report.tcl

# ----------------------------------------------------------------------------
# Slew and hold repair
# ----------------------------------------------------------------------------

# The stage runs with SKIP_INCREMENTAL_REPAIR, because setup repair stalls on
# the lane-to-merge paths. Slew and hold still need the routed wire lengths,
# so both are repaired here without setup moves.
estimate_parasitics -global_routing
report_stage 5_1_grt_unrepaired

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -hold -max_buffer_percent 30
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
