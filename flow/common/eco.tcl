# ============================================================================
# eco.tcl  Port buffers and hold repair on a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/stage_report.tcl

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

set ::step_start [clock seconds]
proc report_elapsed {step} {
  set now [clock seconds]
  utl::info FLW 974 [format "%-14s %5d s" $step [expr {$now - $::step_start}]]
  set ::step_start $now
}

# The functional constraints, followed by the level's revised port budgets
# where it has them (ECO_BUDGET_SDC, the lane's budget revision)
proc source_func_sdc {} {
  uplevel #0 [list source constraints/$::env(DESIGN_NAME)_func.sdc]
  if {[info exists ::env(ECO_BUDGET_SDC)] && $::env(ECO_BUDGET_SDC) ne ""} {
    uplevel #0 [list source $::env(ECO_BUDGET_SDC)]
  }
}

# Hold repair. The top leaves the hops between its strip stages and the
# lane pins to the lanes' own hold delay (specification, section 11.3), as
# its tree and global-route repairs do.
#
# A level whose modes constrain different ports defines the two mode-change
# hooks (the top, in flow/vicosa_cmp/eco_modes.tcl), a level whose tree is
# edited on the routed database defines the clock hook (the top, in
# flow/vicosa_cmp/eco_clock.tcl), a level with repairs of its own defines
# the repair hooks (the top, in flow/vicosa_cmp/eco_repairs.tcl), and a level
# that moves placed cells defines the placement hook, which returns the
# parasitics file that the rest reads (the top, in
# flow/vicosa_cmp/eco_place.tcl); for the others they do nothing.
proc eco_placement_edits {spef} {return $spef}
proc eco_before_shift {} {}
proc eco_after_shift {} {}
proc eco_clock_edits {spef} {}
proc eco_clock_report {} {}
proc eco_shift_repairs {} {}
proc eco_after_hold {margin} {}
proc eco_final_repairs {margin} {}
if {$::env(DESIGN_NAME) eq "vicosa_cmp"} {
  source flow/vicosa_cmp/lane_hops.tcl
  source flow/vicosa_cmp/eco_modes.tcl
  source flow/vicosa_cmp/eco_clock.tcl
  source flow/vicosa_cmp/eco_repairs.tcl
  source flow/vicosa_cmp/eco_place.tcl
}
proc eco_repair_hold {margin} {
  if {$::env(DESIGN_NAME) eq "vicosa_cmp"} {
    repair_hold_outside_lane_hops -hold_margin $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
  eco_after_hold $margin
}

# Functional hold repair. A level with revised port budgets (the lane) sets
# ECO_PORT_HOLD_MARGIN: those budgets hold the revision's own 20 ps hold
# margin (specification, section 11.3), so paths from its inputs and to its
# outputs are repaired to that smaller margin, after the other paths have
# been repaired to the ECO's margin with the port paths cut. At the ECO's
# margin on every path, the lane took 2,529 hold buffers and the incremental
# global route 156 s; with the ports at 10 ps, 1,698 buffers and 3 s (runs 88a
# and 88b, repairs and global route only).
proc eco_repair_func_hold {margin} {
  if {![info exists ::env(ECO_PORT_HOLD_MARGIN)] || $::env(ECO_PORT_HOLD_MARGIN) eq ""} {
    eco_repair_hold $margin
    return
  }
  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_false_path -hold -from $inputs
  set_false_path -hold -to $outputs
  eco_repair_hold $margin
  unset_path_exceptions -hold -from $inputs
  unset_path_exceptions -hold -to $outputs
  eco_repair_hold $::env(ECO_PORT_HOLD_MARGIN)
}

# Every signal wire, before routing again (see Detailed routing)
proc destroy_signal_wires {block} {
  set signal_nets 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr signal_nets
    }
  }
  utl::info FLW 972 "Signal nets to route: $signal_nets."
}

# Signal nets named by the detailed router's markers ("srcs: net:NAME"), with
# their wires; power, ground and obstructions are left out
proc drc_marker_nets {block report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
          && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $stream
  return $nets
}

proc cell_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# ECO_SIGNAL_WIRE_LAYER estimates the signal nets that the ECO changes with
# one layer's resistance and capacitance instead of the platform's average
# (32.3 mohm/um, 0.173 fF/um); every untouched net keeps its extracted
# parasitics
if {[info exists ::env(ECO_SIGNAL_WIRE_LAYER)] && $::env(ECO_SIGNAL_WIRE_LAYER) ne ""} {
  set_wire_rc -signal -layer $::env(ECO_SIGNAL_WIRE_LAYER)
  utl::info FLW 997 "Signal wire estimates on $::env(ECO_SIGNAL_WIRE_LAYER)."
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set spef_file $::env(OBJECTS_DIR)/6_0_eco_source.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file

# Masters before any edit
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set cells_before [cell_count $block]

remove_fillers
# A level that routes all nets globally again (ECO_FULL_GLOBAL_ROUTE, see
# below) starts no incremental route
set full_global_route [expr {[info exists ::env(ECO_FULL_GLOBAL_ROUTE)] && $::env(ECO_FULL_GLOBAL_ROUTE) eq "1"}]
if {!$full_global_route} {
  global_route -start_incremental
}
report_elapsed load

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Scan ports are wired after buffer_ports, so the chain ends meet flops
# straight. Every other switching port already has its buffer.
set port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set dbu         [$block getDbUnitsPerMicron]
set port_count  0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set direction [$bterm getIoType]
  set bare 0
  foreach iterm [$net getITerms] {
    set facing [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![is_buffer [$iterm getInst]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {$direction eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [sta::find_net [$net getName]] \
      -location $location -buffer_name eco_port_buffer -net_name eco_port_net
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [sta::find_pin [$bterm getName]] \
      -location $location -buffer_name eco_port_buffer -net_name eco_port_net
  }
  incr port_count
}
utl::info FLW 970 "Port buffers inserted: $port_count."
report_elapsed port_buffers

# Placement edits of a level that has them, then clock edits, on the
# source's parasitics less the nets of moved cells
set spef_file [eco_placement_edits $spef_file]
report_elapsed placement_edits
eco_clock_edits $spef_file
report_elapsed clock

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nets that the repairs touch take placement estimates, and the rest keep
# the extracted SPEF, read for each corner by name. With the SPEF alone,
# repair_timing fell back to wire load models (EST-0027) on every net.
# Global-route estimates are no choice here: they need every net routed, and
# insert_buffer then crashed in the legalizer (SIGFPE).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# The repair sees routed parasitics on untouched nets and placement
# estimates on the ones it changes, and the full reroute below moves both.
# With a 5% margin (run 32) pins repaired to 0.304 ns came out at up to
# 0.3316 ns after the reroute, about 9% higher, over the 0.32 ns limit at 17
# pins at SS and 50 at FF. The margin is therefore 15%, which leaves about
# 5% over that measured drift.
#
# It runs ahead of the hold repairs. Behind them it met nets whose hold
# buffers had left the incremental router's trees stale, and stopped with
# RSZ-0074 on a lane net of nine pins (run 38).
set ::clock_tree_built 1
source_func_sdc
set_propagated_clock [all_clocks]
eco_clock_report
repair_design -slew_margin 15 -cap_margin 10
report_elapsed slew

# ----------------------------------------------------------------------------
# Hold in scan shift
# ----------------------------------------------------------------------------

# The shift constraints leave scan_en free, so the functional constant goes
# first. Each SDC is read after the parasitics, because at_mean_arrival picks
# its reference register from the arrivals it finds.
set ::clock_tree_built 1
eco_before_shift
unset_case_analysis [get_ports scan_en]
source constraints/$::env(DESIGN_NAME)_shift.sdc
set_propagated_clock [all_clocks]
eco_shift_repairs

# Timing here runs on the source's parasitics, and the full reroute below
# took up to 4 ps off the worst hold, so the repair aims 5 ps above the flow
# margin. Port delays also hang on the register nearest the mean arrival at
# both corners, up to 5 ps later than the one that sign-off picks with one
# corner loaded, so port paths come out that much lower there.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 5}]
eco_repair_hold $hold_margin
report_stage 6_0_eco_shift
report_elapsed shift_hold

# ----------------------------------------------------------------------------
# Hold and setup in functional mode
# ----------------------------------------------------------------------------

# scan_en's shift bound and hold cut end with shift mode
unset_path_exceptions -from [get_ports scan_en]
source_func_sdc
eco_after_shift
set_propagated_clock [all_clocks]

eco_repair_func_hold $hold_margin

# Setup repair keeps every buffer, so no hold buffer from above is undone.
# The reroute below cost the lane about 30 ps (+10.0 ps before it, -20.0 ps
# at sign-off, run 60) and the decoder 32 ps on an input path padded for
# shift hold (+15.5 ps before it, -16.8 ps at sign-off, run 100), so the
# partitions' ECO_SETUP_MARGIN is 40 ps.
#
# A level can leave setup alone (ECO_SKIP_SETUP=1, the top): there the
# repair re-estimated the nets that it touched from placement and took the
# worst path from -50.7 to -62.9 ps (run 74, repairs only).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
if {[info exists ::env(ECO_SKIP_SETUP)] && $::env(ECO_SKIP_SETUP) eq "1"} {
  utl::info FLW 973 "Setup repair left out (ECO_SKIP_SETUP)."
} else {
  repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
}

# The setup repair's resizing took the lane's FF hold from 13.7 to 9.0 ps
# at a 40 ps margin (run 71, repairs only), below the hold aim, so hold is
# repaired once more after it.
eco_repair_func_hold $hold_margin
eco_final_repairs $hold_margin
report_stage 6_0_eco_func
report_elapsed func_repair

# The setup repair's resizing also speeds up the shift paths, whose hold was
# repaired first, so shift hold is repaired once more
if {!([info exists ::env(ECO_SKIP_SETUP)] && $::env(ECO_SKIP_SETUP) eq "1")} {
  eco_before_shift
  unset_case_analysis [get_ports scan_en]
  source constraints/$::env(DESIGN_NAME)_shift.sdc
  set_propagated_clock [all_clocks]
  eco_repair_hold $hold_margin
  report_stage 6_0_eco_shift_again
  unset_path_exceptions -from [get_ports scan_en]
  source_func_sdc
  eco_after_shift
  set_propagated_clock [all_clocks]
  report_elapsed shift_hold_again
}

# A trial of the repairs (ECO_TRIAL=1) ends here and writes nothing
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "1"} {
  exit
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so only new, resized and moved ones move
set moved_cells [dict create]
if {[info exists ::eco_moved]} {
  foreach inst $::eco_moved {
    dict set moved_cells [$inst getName] 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]
      || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict exists $moved_cells $name]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

# A level whose pins crowd one edge sets ECO_SOUTH_BAND (um). New cells that
# the repairs put closer than that to the core's south edge are mirrored north
# of the band, at twice their distance into it, before legalisation; the port
# buffers stay at their pins. The lane's pins are all on its south edge: its
# routed base already fills 83% of the first 5 um and 75% of the next 5 um,
# and the hold buffers of the revised budgets, placed by their port pins,
# took those bands to 91% and 83% (run 88b, repairs and global route only).
# Detailed routing on that placement fell only to 349 violations in 16
# iterations and rose again to 1,148 (run 89, stopped); the same router on
# the base's own band finished clean after 7 iterations (run 72).
proc eco_spread_from_south {block masters band} {
  set dbu   [$block getDbUnitsPerMicron]
  set ylo   [[$block getCoreArea] yMin]
  set limit [expr {round($band * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] || [string match eco_port_buffer* $name]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set depth [expr {$y - $ylo}]
    if {$depth >= $limit} {
      continue
    }
    $inst setLocation $x [expr {$ylo + $limit + 2 * ($limit - $depth)}]
    incr moved
  }
  utl::info FLW 969 "New cells moved out of the south band of $band um: $moved."
}
if {[info exists ::env(ECO_SOUTH_BAND)] && $::env(ECO_SOUTH_BAND) ne ""} {
  eco_spread_from_south $block $masters $::env(ECO_SOUTH_BAND)
}

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set cells_after [cell_count $block]
utl::info FLW 971 "Cells: $cells_before before, $cells_after after, [expr {$cells_after - $cells_before}] added."
report_elapsed placement

# ----------------------------------------------------------------------------
# Global routing of changed nets
# ----------------------------------------------------------------------------

# The incremental route keeps every unchanged net's route and fits the
# changed ones around them. Where the new cells' nets must cross a crowded
# band, it can run for an hour and more on one thread (the lane: run 73 with
# the trial budgets, and run 90 with the new cells moved out of its south
# band, stopped after 20 minutes). A level that sets ECO_FULL_GLOBAL_ROUTE
# routes every net globally again, as its own route stage did (28 s for the
# lane's base), and the detailed route below follows those guides.
if {$full_global_route} {
  # The old wires go first: left in place, they count as blockages, and the
  # lane's router saw less than half the base route's resources on M2 and
  # overflowed for 30 extra iterations (run 90b, stopped).
  destroy_signal_wires $block
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  set grt_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
  if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
    set grt_args $::env(GLOBAL_ROUTE_ARGS)
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$grt_args
} else {
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
}
report_elapsed global_route

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Every signal wire is destroyed and routed again from the guides, which are
# the source's own except on changed nets (all new after a full global
# route). With the old wires in place the
# router read some back as zero-length segments, reported 1.3 million
# markers in its first pass and crashed in checkConnectivity on an untouched
# net. Keeping only the wires of nets whose pins and cells were unchanged
# (run 70) went the same way: 769,379 markers at 30% of the first pass.
# Destroying the changed nets' wires ahead of the incremental global route
# left that in maze routing for over 20 minutes; after it, no changed net
# had a wire left.
if {!$full_global_route} {
  destroy_signal_wires $block
}

detailed_route {*}$route_args

# Markers left after the router's last iteration: their nets' wires are
# destroyed and those nets routed once more, around the others. The lane's
# revision stage stalled on one M2 short from iteration 18 to past 53 (run
# 92, stopped), so that stage ends the first route at
# DETAILED_ROUTE_END_ITERATION and routes what is left from here.
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set marker_nets [drc_marker_nets $block $drc_report]
if {[llength $marker_nets] > 0} {
  file copy -force $drc_report $::env(REPORTS_DIR)/6_0_eco_drc_first.rpt
  foreach net $marker_nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 975 "Markers after the first route on [llength $marker_nets] nets; their wires destroyed, routing again."
  detailed_route {*}$route_args
  utl::info FLW 976 "Nets on markers after the second route: [llength [drc_marker_nets $block $drc_report]]."
}

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_elapsed detail_route

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Port budgets hang on the clock tree, which the ECO leaves alone, so the
# flow constraints of the source stay valid
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
report_elapsed fill
