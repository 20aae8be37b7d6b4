# ============================================================================
# eco_place.tcl  The top's placement edits inside its ECO
# ============================================================================

# flow/common/eco.tcl calls eco_placement_edits once the port buffers are in,
# ahead of the clock edits and every repair, on the source's parasitics. It
# moves two kinds of cells and returns the parasitics file that the rest of
# the ECO reads: the source's, less every net of a moved cell, which then
# takes the placement estimate like any net that the repairs change.
#
# 1. Input port buffers far from their pins. The top's placement left the
#    input buffers of rb_data up to 190 um from their pins, and the port's
#    own driver then drove that wire: 38 pins over the slew limit at SS in
#    the sign-off run of run 91, most of them such buffer inputs, and
#    rb_data[449] 11.2 ps short of setup. A buffer more than
#    ::eco_port_buffer_reach um from its pin moves to the pin.
# 2. The combinational cells of input-port paths short of setup. In run 91
#    the worst paths ran from the cw_ready pin (x = 328 um) to the logic of
#    the merge buffer's first copy (x = 77 um) and back to head_flags
#    (x = 279 um): about 450 um of wire on a path that starts 356 ps into
#    the cycle (-25.6 ps at SS in sign-off, the third ECO on that class).
#    The cells between the port and each such endpoint are laid on the
#    straight line from the pin to the endpoint, by logic depth; the side
#    inputs, launched from registers at the clock edge, take the longer
#    wires. The repairs after the edit buffer what the moves made long. A
#    first form of this edit, which moved each cell to the weighted median of
#    its nets' pins, left the chain where it was (run 93a, repairs only:
#    -43.2 ps). Run 94 closed the cw_ready class with it; the first kind of
#    move made the rb_data class worse (runs/budget_acceptance.rst,
#    section 17).

set ::eco_port_buffer_reach 20.0
# Rounds of laying and timing again. An endpoint's cone is a net of paths
# from the port: with the worst path alone laid out, the next one through the
# cells left behind came out worse (run 93b, repairs only: head_flags
# -66.4 ps through a side branch of cw_ready into the same gate), so the
# whole cone between the port and the endpoint is laid
set ::eco_cone_rounds 3
# Cells laid so far, by name
set ::eco_laid [dict create]
# Paths from input ports under this setup slack (ps) count as short. The
# timer reads -slack_max in ps; runs 93d and 94 passed 30 ps as 30e-12, which
# it read as 0 ps, so the cones they laid were those of endpoints below zero,
# and that closed the cw_ready class. The threshold is therefore 0 ps.
set ::eco_cone_slack        0.0
# Instances moved here, which the legalisation of eco.tcl must not lock
set ::eco_moved {}

proc eco_pin_point {iterm dbu} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc eco_bterm_point {bterm dbu} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Places an instance with its centre at (x, y) um, inside the core
proc eco_move_centre {block inst x y} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box  [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  set llx [expr {round($x * $dbu - $w / 2.0)}]
  set lly [expr {round($y * $dbu - $h / 2.0)}]
  set llx [expr {max([$core xMin], min($llx, [$core xMax] - $w))}]
  set lly [expr {max([$core yMin], min($lly, [$core yMax] - $h))}]
  $inst setLocation $llx $lly
  if {[lsearch -exact $::eco_moved $inst] < 0} {
    lappend ::eco_moved $inst
  }
}

proc eco_is_combinational {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} {
      return 0
    }
  }
  expr {![string match *DFF* [$cell name]] && ![string match SDF* [$cell name]]
        && ![string match ICG* [$cell name]] && ![string match DLL* [$cell name]]}
}

# 1. Input port buffers
# With ECO_PORT_MOVE_SLEW (ps; the top's ECO sets 272, 85% of the limit) a
# buffer moves only if the slew at its input reads above that on the
# source's parasitics, or its port starts a path that the source reads short
# (::eco_short_ports). Moved with the rest, rb_data's buffers and the repair
# buffers that stood in for them left long nets on placement estimates that
# the routed results missed by up to 64.8 ps (runs 94 and 109); with the
# line, 101 of the 633 move on the routed base of run 107 (run 118)
set ::eco_short_ports [dict create]
proc eco_move_port_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set kept 0
  set slew_line [expr {[info exists ::env(ECO_PORT_MOVE_SLEW)] ? $::env(ECO_PORT_MOVE_SLEW) : ""}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [eco_bterm_point $bterm $dbu] px py
    lassign [eco_pin_point [lindex $loads 0] $dbu] x y
    if {abs($x - $px) + abs($y - $py) <= $::eco_port_buffer_reach} {
      continue
    }
    if {$slew_line ne "" && ![dict exists $::eco_short_ports [$bterm getName]]} {
      set load [lindex $loads 0]
      set pin [sta::find_pin [$inst getName]/[[$load getMTerm] getName]]
      if {[get_property $pin slew_max] <= $slew_line} {
        incr kept
        continue
      }
    }
    eco_move_centre $block $inst $px $py
    incr moved
  }
  utl::info FLW 990 "Input port buffers moved to their pins: $moved; left where they are by their slew: $kept."
}

# 2. Cones of input-port paths short of setup. For each endpoint, the worst
# first, the cone is every combinational cell between the port and the
# endpoint (in the port's fan-out and in the endpoint's fan-in); its cells
# that no worse endpoint has laid go on the straight line from the port pin
# to the endpoint, at even steps by their logic depth from the port.
proc eco_fanout_cone {net} {
  set cone [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cone [$inst getName]]
          || ![eco_is_combinational $inst]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cone
}

# Cells of the fan-in of an endpoint pin that lie in a port's fan-out, with
# their logic depth from the port: a dict of name -> {inst depth}
proc eco_port_cone {fanout iterm} {
  set cone [dict create]
  set drivers [list]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend drivers $net
  }
  while {[llength $drivers] > 0} {
    set net [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![dict exists $fanout $name] || [dict exists $cone $name]} {
      continue
    }
    dict set cone $name [list $inst 0]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend drivers [$input getNet]
      }
    }
  }
  # Depth: one more than the deepest driver inside the cone
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name entry} $cone {
      lassign $entry inst depth
      set deepest 0
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $cone [[$driver getInst] getName]]} {
          set deepest [expr {max($deepest, [lindex [dict get $cone [[$driver getInst] getName]] 1])}]
        }
      }
      if {$deepest + 1 > $depth} {
        dict set cone $name [list $inst [expr {$deepest + 1}]]
        set changed 1
      }
    }
  }
  return $cone
}

# Endpoints of input-port paths under the threshold on the parasitics now
# read, as sta pins. Read on the source's extracted parasitics before any
# move, they are the ones that the routed layout misses.
proc eco_short_port_endpoints {{slack_max ""}} {
  if {$slack_max eq ""} {
    set slack_max $::eco_cone_slack
  }
  set pins {}
  foreach path_end [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $slack_max -sort_by_slack] {
    lappend pins [$path_end pin]
    set port [lindex [[$path_end path] pins] end]
    if {[$port is_top_level_port]} {
      dict set ::eco_short_ports [get_full_name $port] 1
    }
  }
  return $pins
}

# Lays the cones of the input-port endpoints under the threshold now, and of
# the endpoints named in extra (sta pins) whatever they read now
proc eco_move_port_cones {block {extra {}}} {
  set dbu [$block getDbUnitsPerMicron]
  # A port's own buffer stays at the pin
  set port_buffers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        dict set port_buffers [[$iterm getInst] getName] 1
      }
    }
  }
  set paths [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
               -group_path_count 10000 -endpoint_path_count 1 \
               -slack_max $::eco_cone_slack -sort_by_slack]
  if {[llength $extra]} {
    set paths [concat $paths [sta::find_timing_paths -from [all_inputs -no_clocks] -to $extra \
                                -path_delay max -group_path_count [llength $extra] \
                                -endpoint_path_count 1 -sort_by_slack]]
  }
  set fanouts [dict create]
  set laid 0
  foreach path_end $paths {
    set pins [[$path_end path] pins]
    set port [lindex $pins end]
    if {![$port is_top_level_port]} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    set port_name [$bterm getName]
    if {![dict exists $fanouts $port_name]} {
      dict set fanouts $port_name [eco_fanout_cone [$bterm getNet]]
    }
    set end_iterm [sta::sta_to_db_pin [$path_end pin]]
    set cone [eco_port_cone [dict get $fanouts $port_name] $end_iterm]
    lassign [eco_bterm_point $bterm $dbu] x0 y0
    lassign [eco_pin_point $end_iterm $dbu] x1 y1
    set levels 0
    dict for {name entry} $cone {
      set levels [expr {max($levels, [lindex $entry 1])}]
    }
    set moved 0
    dict for {name entry} $cone {
      lassign $entry inst depth
      if {[dict exists $::eco_laid $name] || [dict exists $port_buffers $name]
          || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set f [expr {double($depth) / ($levels + 1)}]
      eco_move_centre $block $inst [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]
      dict set ::eco_laid $name 1
      incr moved
    }
    if {$moved > 0} {
      utl::info FLW 991 [format "Port %s to %s (%.1f ps): %d of %d cells in %d levels laid from (%.0f, %.0f) to (%.0f, %.0f)." \
        $port_name [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
        $moved [dict size $cone] $levels $x0 $y0 $x1 $y1]
    }
    incr laid $moved
  }
  utl::info FLW 992 "Input-port endpoints under $::eco_cone_slack ps or named: [llength $paths], cells laid: $laid."
  return $laid
}

# The source's parasitics without the nets of moved cells
proc eco_filtered_spef {block spef} {
  set names {}
  foreach inst $::eco_moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # A net without wires has no parasitics in the file
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  set list_file [file rootname $spef]_moved_nets.txt
  set stream [open $list_file w]
  puts $stream [join $names "\n"]
  close $stream
  set filtered [file rootname $spef]_placed.spef
  exec python3 flow/vicosa_cmp/spef_drop_nets.py $spef $list_file $filtered
  utl::info FLW 993 "Nets of moved cells left to placement estimates: [llength $names]."
  return $filtered
}

proc eco_placement_edits {spef} {
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  source_func_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set source $spef
  # The endpoints that the routed source misses are chosen before the port
  # buffers move: once the nets of the moved buffers read placement
  # estimates, the routed base of run 107 showed no input-port endpoint
  # under 0 ps (worst +13.7 ps) where it missed by up to 26.8 ps, no cone was
  # laid, and the ECO's routed result (run 109) missed by 75.2 ps from
  # cw_ready into head_flags
  # ECO_CONE_SOURCE_SLACK (ps; the top's ECO sets 40) raises the line for
  # this choice alone: at 0 ps the routed base of run 107 named 2 endpoints
  # and the repairs read -30.4 ps; at 40 ps, 66 endpoints and -24.6 ps
  # (runs 114 and 116, repairs only)
  set source_slack [expr {[info exists ::env(ECO_CONE_SOURCE_SLACK)] ? $::env(ECO_CONE_SOURCE_SLACK) : $::eco_cone_slack}]
  set short [eco_short_port_endpoints $source_slack]
  utl::info FLW 996 "Input-port endpoints under $source_slack ps on the source's parasitics: [llength $short]."
  eco_move_port_buffers $block
  for {set round 0} {$round < $::eco_cone_rounds} {incr round} {
    if {[llength $::eco_moved] > 0} {
      set spef [eco_filtered_spef $block $source]
      estimate_parasitics -placement
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
    }
    set extra [expr {$round == 0 ? $short : {}}]
    if {[eco_move_port_cones $block $extra] == 0} {
      break
    }
  }
  if {[llength $::eco_moved] == 0} {
    return $spef
  }
  set spef [eco_filtered_spef $block $source]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach path_end [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 5 -endpoint_path_count 1] {
    utl::info FLW 994 [format "After the moves: %s %.1f ps" \
      [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  return $spef
}
