# ============================================================================
# lane_hops.tcl  Hold repair that leaves the lane port hops alone
# ============================================================================

# The hops between the strip stages and the lane ports get their hold delay
# inside the lane, from the budget revision of the specification, section
# 11.3. The top's hold repair therefore marks their nets as untouchable while
# it runs, so that it buffers neither side of a lane pin.
proc lane_hop_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cmp_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

proc repair_hold_outside_lane_hops {args} {
  set nets [lane_hop_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 958 "Hold repair leaves [llength $nets] lane port nets alone."
  repair_timing_helper -hold {*}$args
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
