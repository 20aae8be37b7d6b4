# ============================================================================
# eco_repairs.tcl  The top's own repairs inside its ECO
# ============================================================================

# flow/common/eco.tcl calls three hooks, which do nothing at the partitions:
# eco_shift_repairs once the shift constraints are read, eco_after_hold after
# each hold repair, and eco_final_repairs after the last one.

# The top's slew repairs aim 25% under the limit. The ECO's 15% (eco.tcl)
# left 41 pins at SS over the 0.32 ns limit after the full reroute of run 86
# (up to 0.340 ns on nets that the repair had buffered, such as the load_slew
# buffers and the stage registers' outputs on strip hops, and 0.336 ns on the
# scan enables of u_merge/pair_beat[837:846]): the routed wires of the strip's
# long nets came out up to about 25% slower than the placement estimates.
# The functional repair of eco.tcl keeps 15%; the last repair below runs
# after it at this margin.
set ::eco_top_slew_margin 25

# Slew in shift mode. Under the functional constraints scan_en is a
# constant, and the nets behind it get no slew: the top's sign-off run after
# its ECO found up to 0.357 ns on the scan enable pins of u_lane_in2's ring
# registers (run 75), which no step had repaired. A repairs-only run of the
# ECO (run 82) found 132 such nets in shift mode after the functional repair.
proc eco_shift_repairs {} {
  repair_design -slew_margin $::eco_top_slew_margin -cap_margin 10
}

# A top register's pin on a lane port net, such as the scan input that
# follows an ingress register whose output also drives a lane pin, cannot be
# repaired while the hold repair holds that net untouchable
# (flow/vicosa_cmp/lane_hops.tcl): in run 75 two such scan inputs kept -8.1
# and -4.3 ps at FF (u_merge/pair_beat[1178] behind u_lane_in2 and
# u_merge/pair_beat[135] behind u_lane_in1). Each top pin on a lane port net
# that still misses hold is put behind a buffer of its own, which takes it
# off that net, and the repair runs once more. Taken below zero (run 84,
# repairs only), 4 pins were split in shift mode and the hold at FF went from
# -7.5 to +0.4 ps, on the next such scan input; a pin is therefore taken
# below the repair's own margin (ps), which the repair aims at.
proc split_lane_hop_loads {margin} {
  set lane_pins {}
  foreach pin [lane_hop_pins] {
    dict set lane_pins [get_full_name $pin] 1
  }
  # The database escapes the brackets of flattened names, the timer does not
  set hop_nets {}
  foreach net [lane_hop_nets] {
    dict set hop_nets [string map {\\ {}} [$net getName]] 1
  }
  # -slack_max is read in the timer's unit, ps. Given in seconds up to run
  # 94, it let only pins below zero through: a strip register's scan input
  # on a lane port net stayed at +1.5 ps at FF against a 5 ps aim (run 97,
  # repairs on the routed result of run 94).
  set ends {}
  foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_full_name [$path_end pin]]
  }
  set buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
  set split 0
  foreach pin_name $ends {
    if {[dict exists $lane_pins $pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      utl::error FLW 960 "No pin $pin_name."
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "" || ![dict exists $hop_nets [get_full_name $net]]} {
      continue
    }
    insert_buffer -buffer_cell $buffer -load_pins $pin \
      -buffer_name hold_hop_split -net_name hold_hop_split_net
    incr split
  }
  utl::info FLW 959 "Top pins on lane port nets put behind a buffer for hold: $split."
  return $split
}

# The lanes' scan outputs leave the lane port hops in the ECO. Their budget
# stays the first one (at least 0 ps outside; specification, section 11.3),
# so the hold that the next chain segment at the top needs is the top's own:
# in run 86, u_lane3/scan_out[6] into a scan input of u_lane_out3 kept
# -6.5 ps at FF at sign-off, with its net left alone. The procedures of
# lane_hops.tcl are wrapped here rather than changed, since the top's tree
# and global-route stages were built with them as they are.
rename lane_hop_nets lane_hop_nets_with_scan
rename lane_hop_pins lane_hop_pins_with_scan

proc lane_scan_out_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "cmp_lane"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return $nets
}

proc lane_hop_nets {} {
  set scan [lane_scan_out_nets]
  set nets {}
  foreach net [lane_hop_nets_with_scan] {
    if {![dict exists $scan [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

proc lane_hop_pins {} {
  set pins {}
  foreach pin [lane_hop_pins_with_scan] {
    if {![string match scan_out* [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_after_hold {margin} {
  if {[split_lane_hop_loads $margin] > 0} {
    repair_hold_outside_lane_hops -hold_margin $margin
  }
}

# The scan_out hops take a margin of their own. In runs 86 and 91 the hop
# from u_lane3/scan_out[6] into a scan input of u_lane_out3 stood above the
# repair's margin before the reroute and at -6.5 and -6.6 ps at FF in the
# sign-off run after it, a drift of over 21 ps that no other hold path
# showed. Each top pin on a lane's scan_out net whose hold slack lies under
# the repair's margin plus ::eco_scan_hop_extra gets buffers of its own in
# front of it, one at a time, up to ::eco_scan_hop_buffers.
set ::eco_scan_hop_extra   25
set ::eco_scan_hop_buffers 4

proc eco_min_slack_ps {pin} {
  set worst 1e6
  foreach path_end [sta::find_timing_paths -to $pin -path_delay min \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

proc repair_scan_out_hops {margin} {
  set target [expr {$margin + $::eco_scan_hop_extra}]
  set buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
  set block [ord::get_db_block]
  set added 0
  set pins 0
  set worst 1e6
  foreach name [dict keys [lane_scan_out_nets]] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "cmp_lane"} {
        continue
      }
      set pin_name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL"} {
        utl::error FLW 961 "No timer pin $pin_name."
      }
      incr pins
      for {set count 0} {$count < $::eco_scan_hop_buffers} {incr count} {
        set slack [eco_min_slack_ps $pin]
        if {$slack >= $target} {
          break
        }
        insert_buffer -buffer_cell $buffer -load_pins $pin \
          -buffer_name hold_scan_hop -net_name hold_scan_hop_net
        incr added
      }
      set worst [expr {min($worst, [eco_min_slack_ps $pin])}]
    }
  }
  utl::info FLW 962 [format "Scan_out hop pins: %d, buffers added: %d, worst hold after: %.1f ps against %.1f." \
    $pins $added $worst $target]
}

# Slew once more after the last hold repair, for the nets that hold buffers
# changed, and hold again after it; then the scan_out hops' own margin
proc eco_final_repairs {margin} {
  repair_design -slew_margin $::eco_top_slew_margin -cap_margin 10
  eco_repair_hold $margin
  repair_scan_out_hops $margin
}

