# ============================================================================
# eco_clock.tcl  The top's clock edits on its routed tree
# ============================================================================

# Two edits, made by flow/common/eco.tcl ahead of its repairs, on the
# propagated clocks of the functional constraints. The full reroute of the
# ECO routes the changed clock nets again with every other net.
#
# 1. Output-stage ring gates clocked early. Flat timing of the top's ECO
#    result (run 75) found the lanes' data outputs 37.4 ps short of hold at
#    FF on 2,068 endpoints: the lanes' egress registers sit behind clock
#    gates about 31 ps before their lane's mean, the 5% derates add about 36
#    ps on the clock path that the two ends do not share, and the output
#    stages' ring registers are clocked with the rest of the top. The
#    partitions' views cannot show these paths (their output arcs are the
#    latest path's), so the top's hold repair does not see them either. The
#    balance step put one pad buffer in front of each ring gate, and each
#    is taken out here; with those pads at zero delay, flat timing of the
#    same database gave -12.8 ps on 440 endpoints, all on u_lane2.
#
# 2. Partition feeds. A partition whose latest register comes more than
#    ECO_FEED_BOUND ps before the top's register mean at FF (specification,
#    section 13.1: 10 ps at FF) gets one more buffer of the tree's type in
#    front of its clock pin, which delays it by about 13 ps at FF and 21 ps
#    at SS. In run 75 that is u_lane2 (-10.9 ps at FF, -21.0 ps at SS) and
#    u_decoder (-13.3 ps at FF, -7.0 ps at SS).
#
# 3. Late capture registers. The top's setup misses at SS in run 75 (13
#    endpoints, worst -47.5 ps from cw_ready into u_merge/u_buffer/head_flags,
#    the rest from cw_ready and rb_data into the eighth copies of u_merge's
#    and u_read's input stages) end on registers whose own paths have 274 to
#    726 ps to spare at SS; hold into them was 41 to 62 ps at SS and 16 to 26
#    ps at FF (sign-off's parasitics of run 75). A register whose data input
#    misses setup at the slow corner, and whose launched paths have more than
#    twice the added delay to spare, gets a chain of tree buffers in front of
#    its clock pin, each about ECO_LATE_STEP ps at SS, enough to bring it
#    ECO_LATE_AIM ps above zero and at most ECO_LATE_MAX of them. The hold
#    repair that follows mends the hold paths into it. Clock gates are left
#    alone, since a later gate moves every register behind it.
#
#    A register on a port path keeps its clock within ECO_PORT_SKEW_GUARD ps
#    of the sign-off bound on port registers (5% of the period from the mean
#    register arrival, at every corner). Run 86 gave u_merge/u_buffer/
#    head_flags three buffers, and sign-off found it 84.3 ps after the mean at
#    SS against 44.4 ps. The buffers that a port register may take are
#    counted from its arrival at each loaded corner, at ECO_LATE_STEP ps a
#    buffer at the slow corner and ECO_LATE_STEP_FAST at the fast one,
#    less a guard for the reroute. head_flags stood +6.6 ps from the mean at
#    SS and -6.5 ps at FF in the session, and sign-off measured +84.3 and
#    +41.1 ps with its three buffers (run 86): about 26 ps a buffer at SS and
#    16 ps at FF once routed, where the session's placement estimates of the
#    new clock nets read 15 to 32 ps at SS (run 91c, repairs only).

source flow/vicosa_cmp/clock_report.tcl

set ::eco_ring_gate_pattern {^u_lane_out[0-3]/.*g_ring\[[0-9]+\]\.g_gated\.u_gate/u_icg$}
set ::eco_feed_bound 10.0
set ::eco_feed_corner fast
set ::eco_late_step 26.0
set ::eco_late_aim  10.0
set ::eco_late_max  3
set ::eco_late_step_fast  16.0
set ::eco_port_skew_guard 5.0

proc eco_remove_ring_pads {} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  foreach inst [$block getInsts] {
    # The database escapes the brackets of flattened names
    if {![regexp $::eco_ring_gate_pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set clk    [$inst findITerm CLK]
    set net    [$clk getNet]
    set driver [$net getFirstOutput]
    # Only a pad buffer that drives this gate alone is taken out
    if {$driver eq "NULL" || ![string match *clk_pad* [[$driver getInst] getName]]
        || [llength [$net getITerms]] != 2} {
      incr kept
      continue
    }
    set pad   [$driver getInst]
    set input [[$pad findITerm A] getNet]
    $clk disconnect
    [$pad findITerm A] disconnect
    $driver disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $clk connect $input
    incr removed
  }
  utl::info FLW 976 "Ring gates of the output stages: $removed pad buffers taken out, $kept gates with none."
  if {$removed == 0} {
    utl::error FLW 977 "No output-stage ring gate has a pad buffer to take out."
  }
}

# The partitions whose latest register comes too early, by name
proc eco_late_feeds {} {
  set block     [ord::get_db_block]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $registers clk] {
    lappend times [sta::time_sta_ui [dict get $corners $::eco_feed_corner]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set early {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name    [$inst getName]
    set vertex  [lindex [[sta::find_pin $name/clk] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $::eco_feed_corner]]
    lassign [view_latency [[$inst getMaster] getName] $::eco_feed_corner] first last
    set offset [expr {$arrival + $last - $mean}]
    if {$offset >= -$::eco_feed_bound} {
      utl::info FLW 978 [format "Feed of %-10s offset %+6.1f ps at %s, left alone." $name $offset $::eco_feed_corner]
    } else {
      utl::info FLW 978 [format "Feed of %-10s offset %+6.1f ps at %s, one buffer to add." $name $offset $::eco_feed_corner]
      lappend early $name
    }
  }
  return $early
}

proc eco_pad_partition_feeds {names} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [lindex $::env(CTS_BUF_LIST) 0]
  foreach name $names {
    set inst   [$block findInst $name]
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_feed_pad -net_name clk_feed_pad_net
  }
  foreach net [$block getNets] {
    if {[string match clk_feed_pad_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  utl::info FLW 979 "Partition feeds padded: [llength $names]."
}

# Registers to clock later, with the number of buffers each, as
# {instance count} pairs. Every query runs before any edit: timing read after
# an edit of the database falls back to estimates (EST-0104).
proc eco_is_port_register {name} {
  set from_inputs [sta::find_timing_paths -path_delay max -from [all_inputs] \
                     -to [sta::find_pin $name/D] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from_inputs]} {
    return 1
  }
  set to_outputs [sta::find_timing_paths -path_delay max -from [sta::find_pin $name/CLK] \
                    -to [all_outputs] -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $to_outputs] > 0}]
}

# The most buffers that a port register may take, from its arrival against
# the mean register arrival at each loaded corner
proc eco_port_register_room {name registers period} {
  set bound [expr {0.05 * $period - $::eco_port_skew_guard}]
  set vertex [lindex [[sta::find_pin $name/CLK] vertices] 0]
  set own   [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
  set room  $::eco_late_max
  set text  {}
  foreach corner $::env(CORNERS) step [list $::eco_late_step $::eco_late_step_fast] {
    set times {}
    dict for {register corners} [dict get $registers clk] {
      if {[dict exists $corners $corner]} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    set mean    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set arrival [sta::time_sta_ui [dict get $own $corner]]
    set offset  [expr {$arrival - $mean}]
    set fits    [expr {max(0, int(floor(($bound - $offset) / $step)))}]
    set room    [expr {min($room, $fits)}]
    append text [format " %s %+.1f ps," $corner $offset]
  }
  utl::info FLW 984 [format "Late capture: %s is a port register,%s room for %d buffers." $name $text $room]
  return $room
}

proc eco_late_captures {} {
  set block [ord::get_db_block]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  # In the SDC's units (ps); a value in seconds is converted
  set period [get_property [get_clocks clk] period]
  if {$period < 1e-3} {
    set period [sta::time_sta_ui $period]
  }
  utl::info FLW 984 [format "Late capture: period %.1f ps, port-register bound %.1f ps less a guard of %.1f ps." \
    $period [expr {0.05 * $period}] $::eco_port_skew_guard]
  set failing {}
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0] {
    lappend failing [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  set chosen {}
  foreach item $failing {
    lassign $item pin_name slack
    if {![string match */D $pin_name]} {
      utl::info FLW 985 [format "Late capture: %s misses by %.1f ps, not a register's data input." $pin_name $slack]
      continue
    }
    set name  [string range $pin_name 0 end-2]
    set inst  [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      utl::error FLW 986 "Late capture: no register with a CLK pin for $pin_name."
    }
    set count [expr {int(ceil(($::eco_late_aim - $slack) / $::eco_late_step))}]
    set count [expr {min($count, $::eco_late_max)}]
    if {[eco_is_port_register $name]} {
      set count [expr {min($count, [eco_port_register_room $name $registers $period])}]
      if {$count == 0} {
        utl::info FLW 985 [format "Late capture: %s misses by %.1f ps, no room under the port-register bound, left alone." $name $slack]
        continue
      }
    }
    set launched [sta::find_timing_paths -path_delay max -from [sta::find_pin $name/CLK] \
                    -group_path_count 1 -endpoint_path_count 1]
    set spare [expr {[llength $launched] ? [[lindex $launched 0] slack] * 1e12 : 1e6}]
    if {$spare <= 2 * $count * $::eco_late_step} {
      utl::info FLW 985 [format "Late capture: %s misses by %.1f ps, launches with %.1f ps, left alone." $name $slack $spare]
      continue
    }
    utl::info FLW 985 [format "Late capture: %s misses by %.1f ps, launches with %.1f ps, %d buffers." $name $slack $spare $count]
    lappend chosen [list $name $inst $count]
  }
  return $chosen
}

proc eco_delay_captures {chosen} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [lindex $::env(CTS_BUF_LIST) 0]
  set added  0
  foreach item $chosen {
    lassign $item name inst count
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer -load_pins [sta::find_pin $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_late_pad -net_name clk_late_pad_net
      incr added
    }
  }
  foreach net [$block getNets] {
    if {[string match clk_late_pad_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  utl::info FLW 987 "Late capture registers: [llength $chosen], clock buffers added: $added."
}

proc eco_clock_edits {spef} {
  set ::clock_tree_built 1
  source_func_sdc
  set_propagated_clock [all_clocks]
  # Nets that the placement edits left out of the file take estimates
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set late     [eco_late_feeds]
  set captures [eco_late_captures]
  eco_pad_partition_feeds $late
  eco_delay_captures $captures
  eco_remove_ring_pads
}

proc eco_clock_report {} {
  report_partition_clocks 6_0_eco_clock
}
