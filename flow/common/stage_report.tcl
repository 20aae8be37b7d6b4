# ============================================================================
# stage_report.tcl  Slack, clock arrival and cell summary per stage
# ============================================================================

source /opt/signoff/sdc.tcl

proc report_stage {stage} {
  set lines {}

  # Slack per corner
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -scene $corner -max]
    set tns   [sta::total_negative_slack -scene $corner -max]
    set hold  [sta::worst_slack -scene $corner -min]
    lappend lines [format "%-8s %-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" \
      $stage $corner $setup $tns $hold]
  }

  # Register clock arrival per corner
  set arrivals {}
  set clocks [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $clocks clk]} {
    dict for {pin corners} [dict get $clocks clk] {
      dict for {corner time} $corners {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
  }
  dict for {corner times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-8s %-5s clock mean %6.1f ps  min %6.1f  max %6.1f  spread %6.1f  sinks %d" \
      $stage $corner $mean $low $high [expr {$high - $low}] [llength $times]]
  }

  # Cells
  set cells   0
  set buffers 0
  set clock_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match BUF* [$master getName]]} {
      incr buffers
      if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
      }
    }
  }
  lappend lines [format "%-8s cells %d  buffers %d  clock buffers %d" $stage $cells $buffers $clock_buffers]

  foreach line $lines {
    utl::info FLW 940 $line
  }
  set handle [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  puts $handle [join $lines "\n"]
  close $handle

  set report_path $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_path
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_path
  report_clock_skew -setup -digits 1 >> $report_path
  report_clock_skew -hold -digits 1 >> $report_path
}
