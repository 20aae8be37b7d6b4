# ============================================================================
# clock_report.tcl  Top register and partition clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
source flow/vicosa_cmp/view_latency.tcl

# A partition's registers see its clk pin arrival plus its own tree, which
# the view gives as the earliest and latest register. Offset is the latest
# against the mean of the top's own registers, which is what the tree
# builder balances and what the views' arcs assume under an ideal clock.
proc report_partition_clocks {stage} {
  set lines {}
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]

  foreach corner $::env(CORNERS) {
    set times {}
    dict for {pin corners} [dict get $registers clk] {
      if {[dict exists $corners $corner]} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-8s %-5s %-10s arrival %6.1f ps  min %6.1f  max %6.1f  registers %d" \
      $stage $corner top $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]

    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      set vertex [lindex [[sta::find_pin $name/clk] vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]
      set arrival [sta::time_sta_ui $arrival]
      lassign [view_latency [[$inst getMaster] getName] $corner] early late
      lappend lines [format "%-8s %-5s %-10s pin %6.1f ps  registers %6.1f to %6.1f  offset %+6.1f" \
        $stage $corner $name $arrival [expr {$arrival + $early}] [expr {$arrival + $late}] \
        [expr {$arrival + $late - $mean}]]
    }
  }

  foreach line $lines {
    utl::info FLW 945 $line
  }
  set handle [open $::env(REPORTS_DIR)/${stage}_partition_clocks.txt w]
  puts $handle [join $lines "\n"]
  close $handle
}
