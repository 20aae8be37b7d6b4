# ============================================================================
# eco_markers.tcl  Markers left by the detailed router on a routed level
# ============================================================================
#
# Reads a routed result (ECO_SOURCE) and the detailed router's marker report
# of the stage that wrote it (ECO_MARKER_REPORT). For each marker between
# signal nets, the cells whose pins lie within ECO_MARKER_REACH um of the
# marker are moved to the centre of the other pins on their nets, every other
# cell stays locked, the moved cells' nets are routed globally again
# (incremental global route), and every signal net is routed again from its
# guides. A source without markers is written through unchanged.
#
# The lane's revision stage left one M2 short between net11108 and net11779
# at (58.42, 2.08) um in its south pin row (run 93): the pin of the output
# buffer output1025 under the marker sits in rows that the revision's hold
# buffers fill, and the router held the short from iteration 17 to 24 and
# again after the two nets were routed once more on their own.

source $::env(SCRIPTS_DIR)/load.tcl

set ::step_start [clock seconds]
proc report_elapsed {step} {
  set now [clock seconds]
  utl::info FLW 980 [format "%-14s %5d s" $step [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Markers between signal nets: a list of {layer x0 y0 x1 y1 nets}, in um.
# A marker line that can't be read stops the stage.
proc read_markers {report} {
  set markers {}
  if {![file exists $report]} {
    error "eco_markers: no marker report $report"
  }
  set stream [open $report]
  set sources {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      set sources {}
      foreach source $list {
        if {[string match net:* $source]} {
          lappend sources [string range $source 4 end]
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {[llength $sources] > 0} {
        set marker [list $layer $x0 $y0 $x1 $y1 $sources]
        if {[lsearch -exact $markers $marker] < 0} {
          lappend markers $marker
        }
      }
    } elseif {[string trim $line] ne ""} {
      close $stream
      error "eco_markers: unread line in $report: $line"
    }
  }
  close $stream
  return $markers
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_MARKER_REACH) * $dbu)}]

set markers [read_markers $::env(ECO_MARKER_REPORT)]
utl::info FLW 981 "Markers between signal nets in the source: [llength $markers]."
report_elapsed load

# ----------------------------------------------------------------------------
# Cells to move
# ----------------------------------------------------------------------------

set moving {}
foreach marker $markers {
  lassign $marker layer x0 y0 x1 y1 names
  set mx0 [expr {round($x0 * $dbu) - $reach}]
  set my0 [expr {round($y0 * $dbu) - $reach}]
  set mx1 [expr {round($x1 * $dbu) + $reach}]
  set my1 [expr {round($y1 * $dbu) + $reach}]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_markers: marker net $name is not in the database"
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} {
        continue
      }
      if {[lsearch -exact $moving $inst] < 0} {
        lappend moving $inst
        utl::info FLW 982 "[$inst getName]/[[$iterm getMTerm] getName] on $name lies at the marker on $layer at ($x0, $y0)."
      }
    }
  }
}

# Each cell goes to the centre of the other pins on its signal nets
proc pin_centre {block inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [$other getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}

if {[llength $moving] > 0} {
  remove_fillers
  global_route -start_incremental

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $moving {
    lassign [$inst getLocation] x y
    lassign [pin_centre $block $inst] cx cy
    set master [$inst getMaster]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  }
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst $moving {
    lassign [$inst getLocation] x y
    utl::info FLW 983 [format "%s moved to (%.3f, %.3f) um." [$inst getName] \
                         [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 984 "Nets of moved cells: [llength $nets]."
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/6_0_markers_congestion.rpt
  report_elapsed global_route

  # Every signal wire is destroyed and routed again from the guides, which
  # are the source's own except on the moved cells' nets. Routed around the
  # wires read back from the database, the lane's router found 940 M1 and M2
  # spacing markers in its first pass, none fewer in its second, and stopped
  # in its third with DRT-1231 (no access point) on the scan input of a
  # register that no move had touched (run 95).
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr signal_nets
    }
  }
  utl::info FLW 988 "Signal nets to route: $signal_nets."

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_markers_drc.rpt \
                       -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  set left [llength [read_markers $::env(REPORTS_DIR)/6_0_markers_drc.rpt]]
  utl::info FLW 985 "Markers between signal nets after the route: $left."
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
  report_elapsed detail_route

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
} else {
  file delete -force $::env(REPORTS_DIR)/6_0_markers_drc.rpt
  close [open $::env(REPORTS_DIR)/6_0_markers_drc.rpt w]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
report_elapsed write
