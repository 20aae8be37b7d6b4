# ============================================================================
# post_edits.tcl  The top's edits on its routed ECO result, ahead of repairs
# ============================================================================

# flow/common/eco_post.tcl sources this file and calls eco_post_edits only
# when ECO_POST_EDITS names edits, which the build does not set: the edits
# were tried on the top's routed ECO result of run 109 (repairs only, runs
# 111 to 113) and none is in the stage. Two edits of the top's ECO
# (flow/vicosa_cmp/eco_place.tcl and eco_clock.tcl) are made again, chosen
# by the routed parasitics instead of the ECO's estimates:
#
# - "cones": the cones of input-port endpoints short of setup, laid on the
#   line from the pin to the endpoint;
# - "late": late capture registers, tree buffers in front of the clock pin
#   of a register whose data input misses setup at SS, within the
#   port-register bound.
#
# Run 109 read -54.9 ps at SS from cw_ready into u_merge/u_buffer/head_flags
# on its extracted parasitics. "late" gave head_flags one buffer (the bound
# left room for one) and -34.2 ps, and the setup repair then read -46.3 ps
# (run 111). "cones" laid 123 cells of 23 endpoints and read +0.1 ps on
# estimates, after which the shift-mode slew repair's 115 buffers read
# -246.3 ps and the setup repair -65.1 ps (run 112), or -111.5 ps with
# sizing and pin swaps alone (run 113).

source flow/vicosa_cmp/eco_place.tcl
source flow/vicosa_cmp/eco_clock.tcl

# The input port buffers stay where the ECO put them
set ::eco_port_buffer_reach 1e9

proc eco_post_edits {spef} {
  set edits [expr {[info exists ::env(ECO_POST_EDITS)] ? $::env(ECO_POST_EDITS) : ""}]
  if {![llength $edits]} {
    return $spef
  }
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  source_func_sdc
  set_propagated_clock [all_clocks]
  set source $spef
  if {"cones" in $edits} {
    for {set round 0} {$round < $::eco_cone_rounds} {incr round} {
      if {[llength $::eco_moved] > 0} {
        set spef [eco_filtered_spef $block $source]
        estimate_parasitics -placement
        foreach corner $::env(CORNERS) {
          read_spef -corner $corner $spef
        }
      }
      if {[eco_move_port_cones $block] == 0} {
        break
      }
    }
    if {[llength $::eco_moved] > 0} {
      set spef [eco_filtered_spef $block $source]
      estimate_parasitics -placement
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
    }
  }
  if {"late" in $edits} {
    eco_delay_captures [eco_late_captures]
  }
  return $spef
}
