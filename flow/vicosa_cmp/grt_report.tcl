# ============================================================================
# grt_report.tcl  Slack and clock arrival after global routing
# ============================================================================

source flow/common/stage_report.tcl
source flow/vicosa_cmp/clock_report.tcl
report_stage 5_1_grt
report_partition_clocks 5_1_grt
