# ============================================================================
# clock_trunk.tcl  Clock trunks along the strip, taps and balance
# ============================================================================

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Trunk stages are about 130 um apart, close to the fastest spacing for a
# BUFx12 on M5 at the slow corner
namespace eval ::clock_trunk {
  variable buffer    [lindex $::env(CTS_BUF_LIST) 0]
  variable stage     130.0
  variable count     0
  variable total     0
  variable clock     ""
  variable groups    [dict create]
  variable trunks    [dict create]
  variable leaf_nets {}
}

proc ::clock_trunk::microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::clock_trunk::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer at x, y (um) on input_net, driving a new net of its own
proc ::clock_trunk::add_buffer {name x y input_net} {
  variable buffer
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2.0}]] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# Repeaters from x0, y0 to x1, y1, the last one at x1, y1; returns its net
proc ::clock_trunk::run {name net x0 y0 x1 y1} {
  variable stage
  variable count
  variable total
  set length   [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(round($length / $stage)))}]
  for {set i 1} {$i <= $segments} {incr i} {
    set share [expr {double($i) / $segments}]
    incr total
    set net [add_buffer ${name}_[incr count] \
      [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}] $net]
  }
  return $net
}

# A trunk from x0, y0 to the node nearest it, then west and east along y
# through one node at each tap; taps are {key x}, and the result is
# {key node_net} for each of them
proc ::clock_trunk::build {name net x0 y0 y taps} {
  variable count 0
  set taps  [lsort -real -index 1 $taps]
  set start [lindex [lsort -real -index 1 [lmap tap $taps {
    list [lindex $tap 0] [expr {abs([lindex $tap 1] - $x0)}]
  }]] 0 0]
  set start_x [lindex [lsearch -inline -index 0 $taps $start] 1]
  set centre  [run $name $net $x0 $y0 $start_x $y]
  set nodes   [dict create $start $centre]

  set west {}
  set east {}
  foreach tap $taps {
    if {[lindex $tap 1] < $start_x} {
      set west [linsert $west 0 $tap]
    } elseif {[lindex $tap 1] > $start_x} {
      lappend east $tap
    }
  }
  foreach side [list $west $east] {
    set net $centre
    set x   $start_x
    foreach tap $side {
      lassign $tap key next
      set net [run $name $net $x $y $next $y]
      dict set nodes $key $net
      set x $next
    }
  }
  return $nodes
}

# Register clock pins in the fan-out of a net, through buffers and inverters
proc ::clock_trunk::register_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          set output [[$iterm getInst] getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The one partition that a register talks to on its data input or output,
# through buffers and inverters
proc ::clock_trunk::partner {register} {
  set partners {}
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set backward [$iterm isInputSignal]
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          if {$other eq $iterm || !($backward ? [$other isOutputSignal] : [$other isInputSignal])} {
            continue
          }
          set inst [$other getInst]
          if {[[$inst getMaster] isBlock]} {
            lappend partners [$inst getName]
          } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
              if {($backward ? [$pin isInputSignal] : [$pin isOutputSignal]) && [$pin getNet] ne "NULL"} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  set partners [lsort -unique $partners]
  return [expr {[llength $partners] == 1 ? [lindex $partners 0] : ""}]
}

# The tap for a register among taps {key x}: the partition that it alone
# talks to, such as a lane's stage registers, where the register lies
# within that partition's span and channel, or else the nearest tap
proc ::clock_trunk::choose_tap {register taps spans} {
  set x [microns [expr {[lindex [$register getLocation] 0] + [[$register getMaster] getWidth] / 2}]]
  set partner [partner $register]
  if {$partner ne "" && [lsearch -index 0 $taps $partner] >= 0} {
    lassign [dict get $spans $partner] low high
    if {$x >= $low && $x <= $high} {
      return $partner
    }
  }
  return [lindex [lsort -real -index 1 [lmap tap $taps {
    list [lindex $tap 0] [expr {abs([lindex $tap 1] - $x)}]
  }]] 0 0]
}

# ----------------------------------------------------------------------------
# Balance after the leaf trees
# ----------------------------------------------------------------------------

# Arrival of every group in ps, as the mean over the given corners: the
# mean of a tap's registers, or a partition's latest register
proc ::clock_trunk::arrivals {corners} {
  variable groups
  variable clock
  set registers [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set sum 0.0
    foreach corner $corners {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $times $corner]]}]
    }
    dict set registers [[sta::sta_to_db_pin $pin] getId] [expr {$sum / [llength $corners]}]
  }
  set found [dict create]
  dict for {name group} $groups {
    if {[dict get $group kind] eq "partition"} {
      set pin   [sta::find_pin $name/[dict get $group pin]]
      set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
      set sum 0.0
      foreach corner $corners {
        set latest [lindex [view_latency [dict get $group master] $corner] 1]
        set sum [expr {$sum + [sta::time_sta_ui [dict get $times $corner]] + $latest}]
      }
      dict set found $name [expr {$sum / [llength $corners]}]
      continue
    }
    set times {}
    foreach iterm [register_pins [dict get $group net]] {
      if {[dict exists $registers [$iterm getId]]} {
        lappend times [dict get $registers [$iterm getId]]
      }
    }
    if {[llength $times] == 0} {
      utl::error FLW 986 "Clock group $name has no timed register."
    }
    dict set found $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $found
}

# Buffers in front of a pin, each one on the one before
proc ::clock_trunk::pad {point count} {
  variable buffer
  lassign $point inst_name pin_name
  lassign [[[ord::get_db_block] findInst $inst_name] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [microns $x] [microns $y]] -buffer_name clk_pad -net_name clk_pad_net
  }
}

# Every group is brought to the latest one, over the given corners. While all
# groups below a trunk come early, the trunk is padded at its input (a gate
# trunk at the gate), and then each group in front of its tap or feed
# buffer. The target stays that of the first round, and the delay of a pad
# buffer is measured as they go in.
proc ::clock_trunk::balance {corners} {
  variable groups
  variable trunks
  set step   [dict create]
  set added  [dict create]
  set before [dict create]
  set_propagated_clock [all_clocks]
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set arrival [arrivals $corners]
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $arrival]]
    }
    dict for {name count} $added {
      dict set step $name [expr {max(4.0, ([dict get $arrival $name] - [dict get $before $name]) / $count)}]
    }
    set added  [dict create]
    set before $arrival
    set buffers 0

    dict for {trunk point} $trunks {
      set members [dict keys [dict filter $groups script {name group} {
        expr {$trunk in [dict get $group trunks]}
      }]]
      set touched 0
      foreach name $members {
        set touched [expr {$touched || [dict exists $added $name]}]
      }
      if {$touched} {
        continue
      }
      set early [tcl::mathfunc::min {*}[lmap name $members {expr {$target - [dict get $arrival $name]}}]]
      set per   [tcl::mathfunc::max {*}[lmap name $members {
        expr {[dict exists $step $name] ? [dict get $step $name] : 30.0}
      }]]
      set count [expr {int(0.8 * $early / $per)}]
      if {$count > 0} {
        pad $point $count
        incr buffers $count
        foreach name $members {
          dict set added $name $count
        }
      }
    }

    if {$buffers == 0} {
      dict for {name group} $groups {
        set late  [expr {$target - [dict get $arrival $name]}]
        set per   [expr {[dict exists $step $name] ? [dict get $step $name] : 30.0}]
        set count [expr {int(round($late / $per))}]
        if {$count > 0} {
          pad [dict get $group pad] $count
          incr buffers $count
          dict set added $name $count
        }
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $arrival]] - [tcl::mathfunc::min {*}[dict values $arrival]]}]
    utl::info FLW 987 [format "Balance round %d: target %.1f ps, groups within %.1f ps, %d buffers added." \
      $round $target $spread $buffers]
    if {$buffers == 0} {
      break
    }
  }

  foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_pad_net* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  dict for {name time} $arrival {
    utl::info FLW 988 [format "Balanced %-22s %7.1f ps, %+5.1f ps." $name $time [expr {$time - $target}]]
  }
}

# ----------------------------------------------------------------------------
# Clocks and their sinks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 980 "Clock $name has no port net."
  }
  set net [$bterm getNet]
  set sinks [dict create partitions {} gates {} registers {}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend sinks partitions $iterm
    } elseif {[get_property [get_cells [$inst getName]] is_clock_gate]} {
      dict lappend sinks gates $iterm
    } elseif {[[$inst getMaster] isSequential]} {
      dict lappend sinks registers $iterm
    } else {
      utl::error FLW 981 "[$inst getName] on clock $name is neither a register, a clock gate nor a partition."
    }
  }
  if {[llength [dict get $sinks partitions]] == 0} {
    lappend ::clock_trunk::leaf_nets [$net getName]
    foreach gate [dict get $sinks gates] {
      lappend ::clock_trunk::leaf_nets [[[[$gate getInst] findITerm GCLK] getNet] getName]
    }
    continue
  }
  if {$::clock_trunk::clock ne ""} {
    utl::error FLW 982 "Clocks $::clock_trunk::clock and $name both reach partitions."
  }
  set ::clock_trunk::clock $name
  set core_net   $net
  set core_sinks $sinks
  set port_box   [[lindex [$bterm getBPins] 0] getBBox]
}
if {$::clock_trunk::clock eq ""} {
  utl::error FLW 983 "No clock reaches a partition."
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# One trunk leaves a root buffer by the clock port and runs along the middle
# of the strip with a node under each partition clock pin. Each node drives
# the partition pin through a feed buffer at the top of the strip, a register
# tap whose net gets a leaf tree, and a gate tap. Run 64 had a second trunk
# for the feeds along the top of the strip, where global routing put nearly
# a third of its guide length on M2, and the lane pins came 50 to 88 ps
# later at SS than the tree stage had timed them, the registers 10 ps later.
# On one trunk the partitions and the top's registers share every stage up
# to their node.
set strip_bottom ""
set strip_top    ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set strip_bottom [expr {$strip_bottom eq "" ? [$box yMin] : min($strip_bottom, [$box yMin])}]
  set strip_top    [expr {$strip_top eq "" ? [$box yMax] : max($strip_top, [$box yMax])}]
}
set strip_bottom [::clock_trunk::microns $strip_bottom]
set strip_top    [::clock_trunk::microns $strip_top]
set trunk_y      [expr {($strip_bottom + $strip_top) / 2.0}]

set taps  {}
set spans [dict create]
foreach pin [dict get $core_sinks partitions] {
  set inst [$pin getInst]
  set box  [$pin getBBox]
  lappend taps [list [$inst getName] [::clock_trunk::microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  set outline [$inst getBBox]
  dict set spans [$inst getName] [list [::clock_trunk::microns [expr {[$outline xMin] - [::clock_trunk::dbu 8.0]}]] \
    [::clock_trunk::microns [expr {[$outline xMax] + [::clock_trunk::dbu 8.0]}]]]
}
set taps [lsort -real -index 1 $taps]

foreach iterm [$core_net getITerms] {
  $iterm disconnect
}
set root_x   [::clock_trunk::microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_net [::clock_trunk::add_buffer clk_root $root_x $strip_bottom $core_net]

set trunk_nodes [::clock_trunk::build clk_trunk $root_net $root_x $strip_bottom $trunk_y $taps]
dict set ::clock_trunk::trunks trunk {clk_trunk_1 A}

# ----------------------------------------------------------------------------
# Partition feeds and register taps
# ----------------------------------------------------------------------------

foreach pin [dict get $core_sinks partitions] {
  set name [[$pin getInst] getName]
  set x    [lindex [lsearch -inline -index 0 $taps $name] 1]
  set feed [::clock_trunk::add_buffer clk_feed_$name $x [expr {$strip_top - 0.5}] [dict get $trunk_nodes $name]]
  $pin connect $feed
  dict set ::clock_trunk::groups $name [dict create kind partition trunks trunk pad [list clk_feed_$name A] \
    pin [[$pin getMTerm] getName] master [[[$pin getInst] getMaster] getName]]

  set tap [::clock_trunk::add_buffer clk_tap_$name $x $trunk_y [dict get $trunk_nodes $name]]
  dict set ::clock_trunk::groups tap_$name [dict create kind tap trunks trunk pad [list clk_tap_$name A] net $tap]
}

set counts [dict create]
foreach pin [dict get $core_sinks registers] {
  set tap [::clock_trunk::choose_tap [$pin getInst] $taps $spans]
  $pin connect [dict get $::clock_trunk::groups tap_$tap net]
  dict incr counts tap_$tap
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate whose registers lie within one trunk stage is local. The local
# gates nearest a partition's node hang on a gate tap of that node, whose
# net gets a tree of its own with the gates as its sinks, and each gate's
# output gets a leaf tree. Run 54 hung them on the trunk node's net itself,
# about 74 clock pins along the strip on one net, and their groups arrived
# 193 to 665 ps at SS before balance. A gate whose registers spread further
# drives a trunk of its own with taps where they lie, beside the register
# trunk. With the strip stages 370 gates of 64 registers each are local, and
# their own trunks had reached 990 ps at SS (run 52), laid out up to 400 um
# off the strip.
set index     0
set spread    0
set gate_taps [dict create]
foreach pin [dict get $core_sinks gates] {
  set gate  [$pin getInst]
  set gated [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [::clock_trunk::microns $gate_x]
  set gate_y [::clock_trunk::microns $gate_y]
  incr index

  set nearest [lindex [lsort -real -index 1 [lmap tap $taps {
    list [lindex $tap 0] [expr {abs([lindex $tap 1] - $gate_x)}]
  }]] 0 0]

  set xs {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend xs [::clock_trunk::microns [lindex [[$iterm getInst] getLocation] 0]]
    }
  }
  if {[llength $xs] > 0 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $::clock_trunk::stage} {
    if {![dict exists $gate_taps $nearest]} {
      set x [lindex [lsearch -inline -index 0 $taps $nearest] 1]
      dict set gate_taps $nearest [::clock_trunk::add_buffer clk_gates_$nearest $x [expr {$trunk_y + 2.16}] \
        [dict get $trunk_nodes $nearest]]
      dict set ::clock_trunk::trunks gates_$nearest [list clk_gates_$nearest A]
      lappend ::clock_trunk::leaf_nets [[dict get $gate_taps $nearest] getName]
    }
    $pin connect [dict get $gate_taps $nearest]
    dict set ::clock_trunk::groups gate$index \
      [dict create kind gate trunks [list trunk gates_$nearest] pad [list [$gate getName] CLK] net $gated]
    dict set counts gate$index [llength $xs]
    continue
  }
  incr spread

  set registers {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential] || [get_property [get_cells [[$iterm getInst] getName]] is_clock_gate]} {
      utl::error FLW 990 "[[$iterm getInst] getName] behind [$gate getName] is not a register."
    }
    lappend registers [list $iterm [::clock_trunk::choose_tap [$iterm getInst] $taps $spans]]
    $iterm disconnect
  }
  set used {}
  foreach tap $taps {
    if {[lsearch -index 1 $registers [lindex $tap 0]] >= 0} {
      lappend used $tap
    }
  }
  set gate_trunk_y [expr {$trunk_y + 2.16 * ($spread % 2 ? -($spread + 1) / 2 : $spread / 2)}]
  set nodes [::clock_trunk::build clk_gate$index $gated $gate_x $gate_y $gate_trunk_y $used]
  $pin connect [dict get $trunk_nodes $nearest]
  dict set ::clock_trunk::trunks gate$index [list [$gate getName] CLK]

  foreach tap $used {
    lassign $tap key x
    set net [::clock_trunk::add_buffer clk_tap_${key}_gate$index $x $gate_trunk_y [dict get $nodes $key]]
    dict set ::clock_trunk::groups tap_${key}_gate$index \
      [dict create kind tap trunks [list trunk gate$index] pad [list clk_tap_${key}_gate$index A] net $net]
  }
  foreach entry $registers {
    lassign $entry iterm key
    $iterm connect [dict get $::clock_trunk::groups tap_${key}_gate$index net]
    dict incr counts tap_${key}_gate$index
  }
  utl::info FLW 984 "Gate $index is [string map {\\ {}} [$gate getName]], [llength $registers] registers."
}
global_connect

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The tree builder builds only below the listed nets, so the trunks stay
dict for {name group} $::clock_trunk::groups {
  if {[dict get $group kind] in {tap gate}} {
    lappend ::clock_trunk::leaf_nets [[dict get $group net] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $::clock_trunk::leaf_nets]]

dict for {name count} $counts {
  utl::info FLW 985 [format "%-22s %5d registers." $name $count]
}
utl::info FLW 989 "Clock $::clock_trunk::clock: [llength $taps] partitions, $index clock gates\
 ($spread with trunks of their own), $::clock_trunk::total trunk buffers, leaf trees on\
 [llength $::clock_trunk::leaf_nets] nets."
