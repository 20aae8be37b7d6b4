# ============================================================================
# check_floorplan.tcl  Placed partition against its floorplan targets
# ============================================================================

set level    $::env(LEVEL)
set failures 0

proc result {item ok detail} {
  puts [format "%-16s %-4s %s" $item [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Flow settings of the level
set settings {}
set handle [open flow/$level/config.mk]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The top has targets of its own
if {$level eq "vicosa_cmp"} {
  source scripts/check_floorplan_top.tcl
  puts "check_floorplan $level: $failures failed"
  exit [expr {$failures > 0}]
}

set ::env(PIN_TABLE)     [dict get $settings PIN_TABLE]
set ::env(PIN_GROUP_MAP) [dict get $settings PIN_GROUP_MAP]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core. The core is sized at the target from
# the synthesized netlist. Rounding the rows up and removing synthesis buffers
# can take up to 3 points off, and taps, port buffers and repair can add up
# to 8 by the end of placement.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
set target [dict get $settings CORE_UTILIZATION]
result utilization [expr {$utilization >= $target - 3 && $utilization <= $target + 8}] \
  [format "%.1f%% against %s%% (-3 to +8)" $utilization $target]

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# Die width and height fixed at RTL freeze. CORE_UTILIZATION still sizes the
# core in the flow, so a netlist that would move the outline fails here.
set frozen_outline {cmp_lane {128.898 130.680} cmp_decoder {123.012 74.520}}
lassign [dict get $frozen_outline $level] frozen_width frozen_height
set width  [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] \
  [format "%.3f x %.3f um against %.3f x %.3f um" $width $height $frozen_width $frozen_height]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]

foreach entry $macros {
  lassign $entry name inst
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set west [expr {[$box xMin] == [$core xMin]}]
  set east [expr {[$box xMax] == [$core xMax]}]
  set expected [expr {$west ? "MY" : "R0"}]
  result orientation [expr {($west || $east) && $orient eq $expected}] \
    "$name $orient at [format %.3f [um [$box xMin]]] um ([expr {$west ? "west" : ($east ? "east" : "not on a side")}])"

  # Stacked pairs reach the north edge
  set top [$box yMax]
  foreach other $macros {
    set other_box [[lindex $other 1] getBBox]
    if {[$other_box xMin] == [$box xMin] && [$other_box yMin] == $top} {
      set top [$other_box yMax]
    }
  }
  result north_flush [expr {$top == [$core yMax]}] "$name stack top [format %.3f [um $top]] um, core [format %.3f [um [$core yMax]]] um"

  set halo [$inst getHalo]
  result halo [expr {$halo ne "NULL"}] "$name halo [expr {$halo eq "NULL" ? "missing" : [format "%.1f um" [um [$halo xMin]]]}]"
}
if {[llength $macros] > 0} {
  result blockages [expr {[llength [$block getBlockages]] >= 2}] "[llength [$block getBlockages]] placement blockages"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/common/pins.tcl
set south_order [south_pin_order]

set misplaced {}
set previous -1
set closest 1e9
foreach name $south_order {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$layer ne "M5" || [$box yMin] != [$die yMin] || $x <= $previous} {
    lappend misplaced $name
  }
  if {$previous >= 0} {
    set closest [expr {min($closest, $x - $previous)}]
  }
  set previous $x
}
result south_pins [expr {[llength $misplaced] == 0}] \
  "[llength $south_order] on M5 in table order, [llength $misplaced] out of place [lrange $misplaced 0 3]"
result pin_spacing [expr {[um $closest] >= 0.096 - 1e-6}] \
  [format "closest south pins %.3f um (two M5 tracks 0.096)" [um $closest]]

set misplaced {}
set side_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $south_order} {
    continue
  }
  incr side_count
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set on_side [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
  set low [expr {[$box yMax] < [$die yMin] + [$die dy] / 2}]
  if {$layer ni {M4 M6} || !$on_side || !$low} {
    lappend misplaced [$bterm getName]
  }
}
result side_pins [expr {[llength $misplaced] == 0}] \
  "$side_count on M4/M6 low on the side edges, [llength $misplaced] out of place [lrange $misplaced 0 3]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_layer [dict get $settings MAX_ROUTING_LAYER]
result routing_layer [expr {$top_layer eq "M6"}] "MAX_ROUTING_LAYER $top_layer"

set supply_layers {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq "M6"}] "supply pins on $supply_layers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {[llength $plain] == 0}] "$flops SDFH, [llength $plain] other flops [lrange $plain 0 2]"

# Scan pins reached from a net through buffers and inverters only
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm getIoType] eq "INPUT"} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chains 0
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ends {}
  while {$net ne "NULL" && $length <= $flops} {
    set loads [scan_loads $net]
    set next ""
    set ends {}
    foreach load $loads {
      if {[string match *dbBTerm* $load]} {
        lappend ends [$load getName]
      } else {
        set next $load
      }
    }
    if {$next eq ""} {
      break
    }
    set last [[$next getInst] getName]
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
  }
  lappend lengths $length
  set chained [expr {$chained + $length}]
  if {"scan_out\[$chain\]" in $ends && ![string match *meta_q* $last]} {
    incr chains
  }
}
result scan_chains [expr {$chains == 8 && $chained == $flops}] \
  "$chains of 8 chains from scan_in to scan_out, lengths [join $lengths { }], $chained of $flops flops"

puts "check_floorplan $level: $failures failed"
exit [expr {$failures > 0}]
