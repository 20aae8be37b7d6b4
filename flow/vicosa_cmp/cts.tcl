# ============================================================================
# cts.tcl  Trunk balance, scan order, port budgets and repair after CTS
# ============================================================================

source flow/common/stage_report.tcl
source flow/vicosa_cmp/clock_report.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trunk balance
# ----------------------------------------------------------------------------

# The leaf trees exist only now. Each tap, gate trunk and partition feed is
# padded to one arrival, taken as the mean over both corners so that
# neither corner is favoured.
estimate_parasitics -placement
report_clock_groups 4_1_cts_leaves
::clock_trunk::balance $::env(CORNERS)

# A register that the tree builder left on a repair or cloned buffer misses
# its tap's leaf tree and arrives early
set strays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(wire|max_length|clone)} [[$driver getInst] getName]]} {
      utl::warn FLW 953 "[$inst getName] hangs on [[$driver getInst] getName] outside its leaf tree."
      incr strays
    }
  }
}
utl::info FLW 954 "Registers outside the leaf trees: $strays."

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

# A core segment starts where a partition's scan output meets a top flop
set starts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
        && [scan_successor [$iterm getNet]] ne ""} {
      lappend starts [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
}
foreach entry [lsort -dictionary -index 0 $starts] {
  lassign $entry chain start
  set members {}
  set flop [scan_successor $start]
  while {$flop ne "" && [llength $members] < 5000} {
    lappend members $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  if {[llength $members] < 3} {
    utl::warn FLW 955 "Segment after $chain: only [llength $members] top flops found, order kept."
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
    utl::error FLW 956 "Segment after $chain: reordered [llength $order] of [llength $members] flops."
  }

  set source [[$first findITerm QN] getNet]
  foreach flop [lrange $order 1 end] {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $source
    set source [[$flop findITerm QN] getNet]
  }
  utl::info FLW 957 "Segment after $chain: [llength $members] top flops in [dict size $groups] leaf groups."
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
report_clock_groups 4_1_cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Every scan flop gets a shift hold path, and the stock cap of 20% more
# buffers ran out on them in the partitions
source flow/vicosa_cmp/lane_hops.tcl
repair_timing_helper -setup
repair_hold_outside_lane_hops -max_buffer_percent 30

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_partition_clocks 4_1_cts
report_clock_groups 4_1_cts
