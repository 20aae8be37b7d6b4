# ============================================================================
# lane_hops.tcl  Hold repair that leaves the lane port hops alone
# ============================================================================

# The hops between the strip stages and the lane ports get their hold delay
# inside the lane, from the budget revision of the specification, section
# 11.3. While the top repairs hold, the paths through lane pins are taken out
# of its hold checks and their nets are marked untouchable, so that it
# buffers neither side of a lane pin. In run 65, with the nets marked alone,
# the repair kept returning to those endpoints (-58.5 ps on
# u_lane3/in_data[384] for over 1,300 iterations). Both are undone after the
# repair, and no written constraint holds them.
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

proc lane_hop_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "cmp_lane"} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock] || [get_full_name [get_nets -of_objects $pin]] eq ""} {
          continue
        }
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc repair_hold_outside_lane_hops {args} {
  set nets [lane_hop_nets]
  set pins [lane_hop_pins]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set_false_path -hold -through $pins
  utl::info FLW 958 "Hold repair leaves [llength $nets] lane port nets and [llength $pins] lane pins alone."

  repair_timing_helper -hold {*}$args

  unset_path_exceptions -hold -through $pins
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
