# ============================================================================
# check_floorplan_top.tcl  Placed top level against its floorplan targets
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
result die [expr {$aspect >= 2.6 && $aspect <= 3.4}] \
  [format "%.1f x %.1f um, aspect %.2f (2.6 to 3.4)" [um [$die dx]] [um [$die dy]] $aspect]

# Die fixed at RTL freeze, from the frozen partition outlines
set frozen_width  688.824
set frozen_height 228.420
result outline [expr {abs([um [$die dx]] - $frozen_width) < 0.001 && abs([um [$die dy]] - $frozen_height) < 0.001}] \
  [format "%.3f x %.3f um against %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------

# West to east along the north edge, R0, fixed, on the site and row grid
set order {u_lane0 u_lane1 u_decoder u_lane2 u_lane3}
set boxes [dict create]
foreach name $order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result partition 0 "$name missing"
    continue
  }
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - [$core xMin]}]
  set dy [expr {[$box yMin] - [$core yMin]}]
  set on_grid [expr {$dx % round(0.054 * $dbu) == 0 && $dy % round(0.540 * $dbu) == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set halo [$inst getHalo]
  result partition [expr {[$inst getOrient] eq "R0" && [$inst isFixed] && $on_grid && $inside && $halo ne "NULL"}] \
    [format "%s at %.3f %.3f um, %s, %s, %s grid, halo %s" $name [um [$box xMin]] [um [$box yMin]] \
      [$inst getOrient] [$inst getPlacementStatus] [expr {$on_grid ? "on" : "off"}] \
      [expr {$halo eq "NULL" ? "none" : [format "%.1f um" [um [$halo xMin]]]}]]
  dict set boxes $name $box
}

if {[dict size $boxes] == 5} {
  foreach {west east} {u_lane0 u_lane1 u_lane1 u_decoder u_decoder u_lane2 u_lane2 u_lane3} {
    set gap [um [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
    result channel [expr {$gap > 0 && $gap <= 12.0}] [format "%s to %s %.3f um (at most 12)" $west $east $gap]
  }

  set south [[dict get $boxes u_lane0] yMin]
  set aligned 1
  dict for {name box} $boxes {
    set aligned [expr {$aligned && [$box yMin] == $south}]
  }
  result row $aligned "south edges of the five partitions on one line"

  # Strip under the partitions' halos
  set strip_top [expr {$south - [[[$block findInst u_lane0] getHalo] yMin]}]
  set strip [um [expr {$strip_top - [$die yMin]}]]
  result strip [expr {$strip >= 80.0 && $strip <= 95.0}] [format "%.1f um deep (80 to 95)" $strip]

  set high_rows 0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $strip_top} {
      incr high_rows
    }
  }
  result pocket [expr {$high_rows == 0}] "$high_rows rows north of the strip, decoder pocket empty"

  set outside {}
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    incr placed
    if {[[$inst getBBox] yMax] > $strip_top} {
      lappend outside [$inst getName]
    }
  }
  result strip_cells [expr {[llength $outside] == 0}] \
    "[expr {$placed - [llength $outside]}] of $placed cells in the strip [lrange $outside 0 2]"

  foreach {label pattern} {merge u_merge/* cw_buffer u_merge/u_buffer/* dl_buffer u_read/u_output/*} {
    set count 0
    foreach inst [$block getInsts] {
      incr count [string match $pattern [$inst getName]]
    }
    result $label [expr {$count > 0 && [llength $outside] == 0}] "$count cells, in the strip"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/vicosa_cmp/pin_table.tcl
set south_bits [pin_bits [read_pin_groups doc/interface.rst "South edge pin groups, west to east"]]
set west_bits  [pin_bits [read_pin_groups doc/interface.rst "West edge pins, south to north"]]

foreach {edge bits layers} [list south $south_bits {M5 M7} west $west_bits {M4 M6}] {
  set previous -1
  set misplaced {}
  foreach name $bits {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$edge eq "south"} {
      set along [$box xMin]
      set on_edge [expr {[$box yMin] == [$die yMin]}]
    } else {
      set along [$box yMin]
      set on_edge [expr {[$box xMin] == [$die xMin]}]
    }
    if {$layer ni $layers || !$on_edge || $along <= $previous} {
      lappend misplaced $name
    }
    set previous $along
  }
  result ${edge}_pins [expr {[llength $misplaced] == 0}] \
    "[llength $bits] on [join $layers /] in table order, [llength $misplaced] out of place [lrange $misplaced 0 3]"
}

# ----------------------------------------------------------------------------
# Layers and power
# ----------------------------------------------------------------------------

set top_layer [dict get $settings MAX_ROUTING_LAYER]
result routing_layer [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER $top_layer"

foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set unconnected 0
  foreach name $order {
    set iterm [[$block findInst $name] findITerm $net_name]
    incr unconnected [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL"}]
  }
  result grid_$net_name [expr {"M7" in $layers && "M8" in $layers && "M9" in $layers && $unconnected == 0}] \
    "straps on [join $layers { }], $unconnected partitions unconnected"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && \
      ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {[llength $plain] == 0}] "[llength $plain] flops without scan [lrange $plain 0 2]"

# Next scan input or chain end on a net, through the buffers that repair
# added. The functional inverter on QN is never followed.
proc next_scan_input {net end} {
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
    set buffered {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $end} {
          return end
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {"[$inst getName]/$pin" eq $end} {
          return end
        }
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          return $iterm
        }
        if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffered [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $buffered
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return unknown
}

# Chains 0 to 7 end at u_lane0, chain 8 at its own port
set chained 0
for {set chain 0} {$chain <= 8} {incr chain} {
  set end [expr {$chain < 8 ? "u_lane0/scan_in\[$chain\]" : "scan_out\[8\]"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set domains {}
  set reached 0
  while {$net ne "NULL" && $length < 20000} {
    set next [next_scan_input $net $end]
    if {$next eq "end"} {
      set reached 1
      break
    }
    if {$next eq ""} {
      break
    }
    set flop [$next getInst]
    set last [$flop getName]
    lappend domains [clock_port [[$flop findITerm CLK] getNet]]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  incr chained $length
  result scan_chain [expr {$reached && [llength $domains] == 1 && ![string match *meta_q* $last]}] \
    "$chain: $length flops on [join $domains { }] to $end"
}

set flops 0
foreach inst [$block getInsts] {
  incr flops [string match SDFH* [[$inst getMaster] getName]]
}
result scan_count [expr {$chained == $flops}] "$chained of $flops flops on the nine chains"
