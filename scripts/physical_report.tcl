# ============================================================================
# physical_report.tcl  Outline, utilization, flavour and clock tree figures
# ============================================================================

set level    $::env(LEVEL)
set failures 0

proc result {item ok detail} {
  puts [format "%-22s %-4s %s" $item [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc is_number {value} {
  return [string is double -strict $value]
}

# ----------------------------------------------------------------------------
# Libraries at the slow and fast corners
# ----------------------------------------------------------------------------

# Both corners share the session. The design has no generated or divided
# clock, so no latency is mixed between them.
set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM
set views    [expr {[info exists ::env(TOP_VIEWS)] ? $::env(TOP_VIEWS) : "build/topflow/views"}]
source $platform/liberty_suppressions.tcl

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                       OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                       SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  if {$level eq "vicosa_cmp"} {
    read_liberty -corner $corner $views/cmp_lane_$corner.lib
    read_liberty -corner $corner $views/cmp_decoder_$corner.lib
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

puts "physical_report $level on $::env(ODB)"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set outline [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

set core_inside [expr {[$core xMin] >= [$die xMin] && [$core xMax] <= [$die xMax] && \
                       [$core yMin] >= [$die yMin] && [$core yMax] <= [$die yMax] && [$core dx] > 0 && [$core dy] > 0}]
if {!$core_inside} {
  result die 0 "$outline, core empty or outside the die"
} elseif {$level eq "vicosa_cmp"} {
  set aspect [expr {$die_width / $die_height}]
  result die [expr {$aspect >= 2.6 && $aspect <= 3.4}] [format "%s, aspect %.2f (2.6 to 3.4)" $outline $aspect]
} else {
  set aspect [expr {$die_width / $die_height}]
  result die 1 [format "%s, aspect %.2f (no target)" $outline $aspect]
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------

# Standard cells leave out fill, decap (both CORE SPACER in the kit) and taps
set cells       0
set cell_area   0.0
set slvt_cells  0
set slvt_area   0.0
set macros      {}
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]

if {$level ne "vicosa_cmp"} {
  set settings {}
  set handle [open flow/$level/config.mk]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle

  # Same window as the floorplan check: -3 to +8 points
  set target [expr {[dict exists $settings CORE_UTILIZATION] ? [dict get $settings CORE_UTILIZATION] : "none"}]
  set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : "none"}]
  if {[is_number $target] && [is_number $utilization]} {
    result utilization [expr {$utilization >= $target - 3 && $utilization <= $target + 8}] \
      [format "%.1f%% against %s%% (-3 to +8), cells %.1f um2, macros %.1f um2, core %.1f um2" \
        $utilization $target $cell_area $macro_area $core_area]
  } else {
    result utilization 0 "figure $utilization, target $target from flow/$level/config.mk"
  }
} else {
  # The partitions carry their own utilization, so the top reports its strip
  # rows instead. No target is set there.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : "none"}]
  if {[is_number $utilization]} {
    result strip_utilization [expr {$utilization > 0 && $utilization < 100}] \
      [format "%.1f%% (no target), top cells %.1f um2 over rows of %.1f um2" $utilization $cell_area $row_area]
  } else {
    result strip_utilization 0 "no rows in the strip"
  }
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

if {$level eq "vicosa_cmp"} {
  set partitions {}
  foreach inst $macros {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
  set partitions [lsort -integer -index 0 $partitions]
  set count [llength $partitions]
  result partitions [expr {$count == 5}] "$count partition instances"

  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $partitions $index 1]
    set name [$inst getName]
    set box  [$inst getBBox]

    if {$index == 0} {
      set gap [um [expr {[$box xMin] - [$die xMin]}]]
      result channel [expr {$gap > 0 && $gap <= 12.0}] [format "die west edge to %s %.3f um (at most 12)" $name $gap]
    }
    if {$index + 1 < $count} {
      set next [lindex $partitions [expr {$index + 1}] 1]
      set gap [um [expr {[[$next getBBox] xMin] - [$box xMax]}]]
      result channel [expr {$gap > 0 && $gap <= 12.0}] \
        [format "%s to %s %.3f um (at most 12)" $name [$next getName] $gap]
    } else {
      set gap [um [expr {[$die xMax] - [$box xMax]}]]
      result channel [expr {$gap > 0 && $gap <= 12.0}] [format "%s to die east edge %.3f um (at most 12)" $name $gap]
    }

    # A partition lower than both neighbours leaves a pocket to the north,
    # which may hold top logic and is not a channel
    set gap [um [expr {[$die yMax] - [$box yMax]}]]
    if {$index > 0 && $index + 1 < $count} {
      set west_box [[lindex $partitions [expr {$index - 1}] 1] getBBox]
      set east_box [[lindex $partitions [expr {$index + 1}] 1] getBBox]
    }
    if {$index > 0 && $index + 1 < $count && [$box yMax] < [$west_box yMax] && [$box yMax] < [$east_box yMax]} {
      set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
      result pocket [expr {$gap > 0}] [format "north of %s %.1f x %.1f um, not a channel" $name $width $gap]
    } else {
      result channel [expr {$gap > 0 && $gap <= 12.0}] [format "%s to die north edge %.3f um (at most 12)" $name $gap]
    }
  }
}

# ----------------------------------------------------------------------------
# Cell flavours
# ----------------------------------------------------------------------------

if {$cells > 0} {
  set count_share [expr {100.0 * $slvt_cells / $cells}]
  set area_share  [expr {100.0 * $slvt_area / $cell_area}]
  result slvt [expr {$count_share <= 28.0}] \
    [format "%.1f%% of cells (%d of %d, at most 28%%), %.1f%% of area (%.1f of %.1f um2)" \
      $count_share $slvt_cells $cells $area_share $slvt_area $cell_area]
} else {
  result slvt 0 "no standard cells found"
}

# ============================================================================
# Clock trees
# ============================================================================

read_sdc constraints/${level}_func.sdc

# ----------------------------------------------------------------------------
# Tree or ideal clock
# ----------------------------------------------------------------------------

# Before the tree every register clock pin hangs on the clock port's own net.
# Such a clock is left ideal and fails every figure below. The others are
# propagated ahead of the estimate, which skips the nets of an ideal clock.
set ideal {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set direct 0
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      incr direct [expr {[$master isSequential] || [$master isBlock]}]
    }
  }
  if {$direct > 1} {
    dict set ideal $name $direct
  } else {
    set_propagated_clock $clock
  }
}

source $platform/setRC.tcl

# A routed and extracted database brings its SPEF. Otherwise wires are
# estimated from global routes or placement, clock wires on M5 as the flow
# assumed when it built the tree.
set spef [file rootname $::env(ODB)].spef
set_wire_rc -clock -layer M5
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "[file tail $spef] at both corners"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Register clock pins, without macros, midway between early and late
set registers [::clock_arrival::latencies [::clock_arrival::macros]]

set macro_pins {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      lappend macro_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set macro_arrivals {}
foreach pin $macro_pins {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    dict set macro_arrivals $clock [sta::get_full_name $pin] $corners
  }
}

# Registers on port paths, found as sign-off finds them
set port_pins {}
set inputs [all_inputs -no_clocks]
if {[llength $inputs] > 0} {
  foreach end [sta::find_timing_paths -path_delay max -from $inputs -group_path_count 10000000] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set port_pins [sta::get_full_name [[$end target_clk_path] pin]] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_pins [sta::get_full_name $pin] 1
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Insertion, macro clock pins and port skew per clock and corner
# ----------------------------------------------------------------------------

set insertion_limit 200.0
set port_share      0.05

foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  set bar    [expr {$port_share * $period}]

  foreach corner {slow fast} {
    if {[dict exists $ideal $name]} {
      set reason "$name is ideal, [dict get $ideal $name] clock pins on the port net and no tree"
      result registers/$name/$corner 0 $reason
      result port_skew/$name/$corner 0 $reason
      continue
    }

    set times {}
    set by_pin {}
    if {[dict exists $registers $name]} {
      dict for {pin corners} [dict get $registers $name] {
        if {[dict exists $corners $corner]} {
          set time [sta::time_sta_ui [dict get $corners $corner]]
          lappend times $time
          dict set by_pin [sta::get_full_name $pin] $time
        }
      }
    }
    if {[llength $times] == 0} {
      result registers/$name/$corner 0 "no propagated arrival at any register clock pin"
      result port_skew/$name/$corner 0 "no register arrival to compare"
      continue
    }

    lassign [spread $times] mean low high
    set figures [format "mean %.1f ps, min %.1f, max %.1f, spread %.1f, %d pins" \
      $mean $low $high [expr {$high - $low}] [llength $times]]
    if {$corner eq "slow"} {
      result registers/$name/$corner [expr {$mean <= $insertion_limit}] \
        [format "%s (mean at most %.0f)" $figures $insertion_limit]
    } else {
      result registers/$name/$corner 1 "$figures (no limit at fast)"
    }

    # Macro clock pins by pin name (rclk, wclk at the lane, clk at the top)
    if {[dict exists $macro_arrivals $name]} {
      set macro_times {}
      dict for {pin corners} [dict get $macro_arrivals $name] {
        if {[dict exists $corners $corner]} {
          dict lappend macro_times [lindex [split $pin /] end] [sta::time_sta_ui [dict get $corners $corner]]
        }
      }
      if {[dict size $macro_times] == 0} {
        result macros/$name/$corner 0 "no arrival at the macro clock pins"
      }
      dict for {pin_name values} $macro_times {
        lassign [spread $values] macro_mean macro_low macro_high
        result macro_$pin_name/$name/$corner 1 \
          [format "mean %.1f ps, min %.1f, max %.1f, %d pins, %+.1f ps against the register mean (no limit)" \
            $macro_mean $macro_low $macro_high [llength $values] [expr {$macro_mean - $mean}]]
      }
    }

    set worst -1.0
    set worst_pin ""
    set over 0
    set count 0
    dict for {pin time} $by_pin {
      if {![dict exists $port_pins $pin]} {
        continue
      }
      incr count
      set off [expr {abs($time - $mean)}]
      incr over [expr {$off > $bar}]
      if {$off > $worst} {
        set worst $off
        set worst_pin $pin
      }
    }
    if {$count > 0} {
      result port_skew/$name/$corner [expr {$worst <= $bar}] \
        [format "%.1f ps at %s (at most %.1f), %d of %d port registers over" $worst $worst_pin $bar $over $count]
    } else {
      result port_skew/$name/$corner 0 "no register on a port path of $name"
    }
  }
}

# Every macro clock pin is reached by a clock
set unclocked {}
foreach pin $macro_pins {
  set name [sta::get_full_name $pin]
  set reached 0
  dict for {clock pins} $macro_arrivals {
    incr reached [dict exists $pins $name]
  }
  if {!$reached} {
    lappend unclocked $name
  }
}
if {[llength $macro_pins] > 0} {
  result macro_clocks [expr {[llength $unclocked] == 0}] \
    "[expr {[llength $macro_pins] - [llength $unclocked]}] of [llength $macro_pins] macro clock pins on a clock [lrange $unclocked 0 3]"
}

puts "physical_report $level: $failures failed"
exit [expr {$failures > 0}]
