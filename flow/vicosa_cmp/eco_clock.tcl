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

source flow/vicosa_cmp/clock_report.tcl

set ::eco_ring_gate_pattern {^u_lane_out[0-3]/.*g_ring\[[0-9]+\]\.g_gated\.u_gate/u_icg$}
set ::eco_feed_bound 10.0
set ::eco_feed_corner fast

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

proc eco_clock_edits {spef} {
  set ::clock_tree_built 1
  source_func_sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set late [eco_late_feeds]
  eco_pad_partition_feeds $late
  eco_remove_ring_pads
}

proc eco_clock_report {} {
  report_partition_clocks 6_0_eco_clock
}
