# ============================================================================
# place_report.tcl  Setup slack summary after placement
# ============================================================================

if {[info exists ::place_report_stage]} {
  set stage $::place_report_stage
  unset ::place_report_stage
} else {
  set stage 3_5_place_dp
}

global_connect

set report_path $::env(REPORTS_DIR)/${stage}_timing.rpt
set block [ord::get_db_block]

set flops 0
set slvt  0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
}

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [format "%s  wns %.1f ps  tns %.1f ps  cells %d  flops %d  slvt %.1f%%" \
  $stage $wns $tns $cells $flops [expr {100.0 * $slvt / max($cells, 1)}]]
utl::info FLW 930 $summary

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_path
report_tns -digits 1 >> $report_path
report_worst_slack -max -digits 1 >> $report_path
set handle [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
puts $handle $summary
close $handle
