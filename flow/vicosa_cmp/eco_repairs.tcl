# ============================================================================
# eco_repairs.tcl  The top's own repairs inside its ECO
# ============================================================================

# flow/common/eco.tcl calls three hooks, which do nothing at the partitions:
# eco_shift_repairs once the shift constraints are read, eco_after_hold after
# each hold repair, and eco_final_repairs after the last one.

# Slew in shift mode. Under the functional constraints scan_en is a
# constant, and the nets behind it get no slew: the top's sign-off run after
# its ECO found up to 0.357 ns on the scan enable pins of u_lane_in2's ring
# registers (run 75), which no step had repaired. A repairs-only run of the
# ECO (run 82) found 132 such nets in shift mode after the functional repair.
proc eco_shift_repairs {} {
  repair_design -slew_margin 15 -cap_margin 10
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
  set ends {}
  foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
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

proc eco_after_hold {margin} {
  if {[split_lane_hop_loads $margin] > 0} {
    repair_hold_outside_lane_hops -hold_margin $margin
  }
}

# Slew once more after the last hold repair, for the nets that hold buffers
# changed, and hold again after it
proc eco_final_repairs {margin} {
  repair_design -slew_margin 15 -cap_margin 10
  eco_repair_hold $margin
}
