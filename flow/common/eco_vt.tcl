# ============================================================================
# eco_vt.tcl  Flavour swaps on a routed level, no new routing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/stage_report.tcl

# An LVT cell and its SLVT twin share footprint and pins, so a swap needs no
# new routing, only a new GDS. This round takes the last setup and slew
# misses that the ECO's reroute left, where another full reroute would cost
# some 90 minutes.
#
# The session takes its parasitics from the ECO's own SPEF and runs no
# extraction: extract_parasitics rewrites the routed wires in its own order,
# and a database written after it lost M2 shapes that the GDS then lacked
# (4 in run 44 and 9 in the first try of run 81, both failing lvs). The flow's
# final report writes its database before it extracts. The session reads the
# ECO's filled database, the input of that final report.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

set spef_file $::env(ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

# The functional constraints, followed by the level's revised port budgets
# where it has them (ECO_BUDGET_SDC, as in the ECO)
set ::clock_tree_built 1
source constraints/$::env(DESIGN_NAME)_func.sdc
if {[info exists ::env(ECO_BUDGET_SDC)] && $::env(ECO_BUDGET_SDC) ne ""} {
  source $::env(ECO_BUDGET_SDC)
}
set_propagated_clock [all_clocks]

# Sign-off holds every pin to 0.32 ns at every corner, while the fast
# Liberty allows more, so the same limit is set here (ps)
set_max_transition 320 [current_design]
report_stage 6_0_vt_source

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# The database keeps the brackets of flattened register names escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# A cell that drives a clock net belongs to the tree
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_to_twin {inst} {
  set twin [faster_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# The signoff slack margin: setup paths are taken up to 5 ps above zero, so
# that the reading with one corner loaded also passes
set margin 5e-12
set swapped 0
set sequential {^(SDF|DFF|ICG|DHL|DLL|fakeram|fakeregfile)}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  set paths [find_timing_paths -path_delay max -group_path_count 2000 \
                               -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $paths {
    # With propagated clocks a path's pins begin with its launch clock
    # path. Only cells after the launching register (or port) are swapped:
    # a swapped clock buffer moves the level's insertion, which its views
    # and the top's tree count on (the first try of run 81 took the lane's
    # clock mean at SS from 264.9 to 259.8 ps and its FF hold from 11.9 to
    # 6.9 ps).
    # The path lists its pins from the endpoint back, so they are read in
    # reverse.
    set data_path 0
    foreach pin [lreverse [[$path_end path] pins]] {
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        set data_path [expr {$pin_name ni $clock_ports}]
        continue
      }
      set inst [find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 983 "No instance for path pin $pin_name."
      }
      if {[regexp $sequential [[$inst getMaster] getName]]} {
        set data_path 1
        continue
      }
      if {!$data_path || [is_clock_cell $inst]} {
        continue
      }
      incr count [swap_to_twin $inst]
    }
  }
  utl::info FLW 980 "Round $round: [llength $paths] setup paths under 5 ps, $count cells swapped."
  incr swapped $count
  if {$count == 0} {
    break
  }
}

# Drivers of pins over the slew limit, clock gates included. The checker's
# report is the only list of violators that the tool gives.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
puts $slew_report
set slew_count 0
foreach line [split $slew_report "\n"] {
  if {[catch {lindex $line 0} pin_name]} {
    continue
  }
  if {[llength $line] < 4 || ![string match */* $pin_name] || ![string match *VIOLATED* $line]} {
    continue
  }
  set slash [string last / $pin_name]
  set inst  [find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 984 "No instance for slew pin $pin_name."
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL"} {
    incr slew_count [swap_to_twin [$driver getInst]]
  }
}
utl::info FLW 981 "Drivers swapped for slew: $slew_count."
utl::info FLW 982 "Cells swapped in all: [expr {$swapped + $slew_count}]."

report_stage 6_0_vt_func

# Swaps speed up hold paths too, so shift mode is read again, with the
# functional constant on scan_en removed first
unset_case_analysis [get_ports scan_en]
source constraints/$::env(DESIGN_NAME)_shift.sdc
set_propagated_clock [all_clocks]
report_stage 6_0_vt_shift

# A swapped master brings new supply pins, which need their connection again
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
