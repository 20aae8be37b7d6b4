# ============================================================================
# cts.tcl  Port budgets, clock report and repair after CTS
# ============================================================================

source flow/common/stage_report.tcl
source flow/vicosa_cmp/clock_report.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers behind clock repair buffers
# ----------------------------------------------------------------------------

# The tree builder left a few registers far from their leaf buffer, and its
# clock net repair strung buffers out to them. One ingress register came
# 150 ps after the rest of its gate's tree and broke hold by 206 ps. Each
# such register moves to the nearest leaf buffer of the same clock root, and
# the repair buffers left without a load are removed.
set leaves [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} $name -> root]} {
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list $x $y [[$inst getFirstOutput] getNet]]
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[regexp {^(wire|max_length)[0-9]+$} [[[$net getFirstOutput] getInst] getName]]} {
    lappend strays $clock_pin
  }
}

foreach clock_pin $strays {
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  for {set depth 0} {$depth < 16 && ![string match clkbuf_* [$driver getName]]} {incr depth} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![regexp {^clkbuf_(?:leaf_)?[0-9_]+_(.*)$} [$driver getName] -> root] || ![dict exists $leaves $root]} {
    utl::warn FLW 953 "[[$clock_pin getInst] getName] has no leaf buffer to move to."
    continue
  }
  lassign [[$clock_pin getInst] getLocation] x y
  set nearest ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_x leaf_y leaf_net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf_net
      set nearest_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect $nearest
  utl::info FLW 954 [format "%s moved to %s, %.1f um away." [[$clock_pin getInst] getName] \
    [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    set output [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

# Neighbours in a chain were placed by position alone, and where they hang
# on different branches of the tree the short QN to SI path broke hold
# (12,273 hold buffers, the repair limit, in run 25). Each core segment is
# put in order again by leaf buffer, groups from east to west, so that most
# neighbours share their leaf. Its first and last flops stay.
proc scan_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match BUF* $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc leaf_name {flop} {
  set net [[$flop findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
}

set lane3 [$block findInst u_lane3]
for {set chain 0} {$chain < 8} {incr chain} {
  set start [[$lane3 findITerm "scan_out\[$chain\]"] getNet]
  set members {}
  set flop [scan_successor $start]
  while {$flop ne "" && [llength $members] < 5000} {
    lappend members $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  if {[llength $members] < 3} {
    utl::warn FLW 955 "Chain $chain: only [llength $members] top flops found, order kept."
    continue
  }
  set first [lindex $members 0]
  set last  [lindex $members end]

  # Synchronizer pairs move as one
  set groups [dict create]
  foreach flop [lrange $members 1 end-1] {
    set name [$flop getName]
    if {[string match *sync_q* $name] && [lsearch -exact $members [$block findInst [string map {sync_q meta_q} $name]]] >= 0} {
      continue
    }
    set unit [list $flop]
    if {[string match *meta_q* $name]} {
      set second [$block findInst [string map {meta_q sync_q} $name]]
      if {$second ne "NULL" && [lsearch -exact $members $second] >= 0} {
        lappend unit $second
      }
    }
    dict lappend groups [leaf_name $flop] [list [lindex [$flop getLocation] 0] $unit]
  }
  set ranked {}
  dict for {leaf units} $groups {
    set xs [lmap unit $units {lindex $unit 0}]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $units]
  }
  set order [list $first]
  foreach group [lsort -real -decreasing -index 0 $ranked] {
    foreach unit [lsort -integer -decreasing -index 0 [lindex $group 1]] {
      lappend order {*}[lindex $unit 1]
    }
  }
  lappend order $last
  if {[llength $order] != [llength $members]} {
    utl::error FLW 956 "Chain $chain: reordered [llength $order] of [llength $members] flops."
  }

  set source [[$first findITerm QN] getNet]
  foreach flop [lrange $order 1 end] {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $source
    set source [[$flop findITerm QN] getNet]
  }
  utl::info FLW 957 "Chain $chain: [llength $members] top flops in [dict size $groups] leaf groups."
}

# Buffers that fed only scan inputs may now drive nothing
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival, which exists only now.
# SDC_FILE is unset in this stage, so the flow SDC comes in by its own name.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
report_stage 4_1_cts_tree
report_partition_clocks 4_1_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Every scan flop gets a shift hold path, and the stock cap of 20% more
# buffers ran out on them in the partitions
repair_timing_helper -max_buffer_percent 30

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_partition_clocks 4_1_cts
