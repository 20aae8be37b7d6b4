# ============================================================================
# final_summary.tcl  Slack and clock summary on extracted parasitics
# ============================================================================

source flow/common/stage_report.tcl
report_stage 6_final
