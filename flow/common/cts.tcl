# ============================================================================
# cts.tcl  Clock pins, port budgets and repair after CTS
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival, which exists only now.
# SDC_FILE is unset in this stage, so the flow SDC comes in by its own name.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# The register file wants 50 ps of hold on every input, and its write clock
# comes through a clock gate, so the SRAM clocks run ahead of the registers:
# rclk by 60 ps, the write gate's CLK by 100 ps. Each detached pin gets a
# buffer of its own beside the driver of a register tree net, the ancestor of
# its nearest ungated leaf whose slow arrival best meets that lead. The
# buffer keeps the long wire to the SRAM off the tree, which otherwise made
# the registers below that net 90 ps later.
set clock_lead   {rclk 60 CLK 100}
set buffer_delay 25
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Nets from a leaf up to the clk port, or empty behind a clock gate
proc clock_ancestry {net} {
  set chain {}
  for {set depth 0} {$depth < 32} {incr depth} {
    lappend chain $net
    if {[llength [$net getBTerms]] > 0} {
      return $chain
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc slow_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return 0.0
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

if {[info exists ::detached_clock_pins] && [llength $::detached_clock_pins] > 0} {
  set mean [mean_clock_arrival clk slow]

  set leaves {}
  set ancestry {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $ancestry $name]} {
      dict set ancestry $name [clock_ancestry $net]
    }
    if {[llength [dict get $ancestry $name]] > 0} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $name]
    }
  }

  set index 0
  foreach entry $::detached_clock_pins {
    lassign $entry inst_name pin_name old_net
    set inst [$block findInst $inst_name]
    set pin  [$inst findITerm $pin_name]
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }

    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y name
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      $pin connect [$block findNet $old_net]
      utl::warn FLW 952 "$inst_name/$pin_name found no register leaf and is back on $old_net."
      continue
    }

    set target [expr {$mean - [dict get $clock_lead $pin_name] - $buffer_delay}]
    set best ""
    foreach net [lrange [dict get $ancestry $nearest] 0 end-1] {
      set arrival [slow_arrival $net]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best $net
        set best_arrival $arrival
      }
    }

    set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_sram_$index"]
    set branch [odb::dbNet_create $block "clknet_sram_$index"]
    $branch setSigType CLOCK
    lassign [[[$best getFirstOutput] getInst] getLocation] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    utl::info FLW 951 [format "%s/%s by clkbuf_sram_%d from %s, driver arrival %.1f ps for a target of %.1f ps." \
      $inst_name $pin_name $index [$best getName] $best_arrival $target]
    incr index
  }
  global_connect
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

source flow/common/stage_report.tcl
estimate_parasitics -placement
report_stage 4_1_cts_tree

# Every scan flop gets a shift hold path, and the stock cap of 20% more
# buffers ran out on them
repair_timing_helper -max_buffer_percent 30

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
