# ============================================================================
# grt_report.tcl  Slack and clock summary after global routing
# ============================================================================

source flow/common/stage_report.tcl
report_stage 5_1_grt
