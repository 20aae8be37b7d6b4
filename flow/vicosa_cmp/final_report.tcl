# ============================================================================
# final_report.tcl  Slack and clock arrival on extracted parasitics
# ============================================================================

# The stock report reads the SPEF once for both corners, which left fast
# hold a few ps off sign-off. Each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source flow/common/stage_report.tcl
source flow/vicosa_cmp/clock_report.tcl
report_stage 6_final
report_partition_clocks 6_final
