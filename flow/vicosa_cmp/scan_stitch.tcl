# ============================================================================
# scan_stitch.tcl  Top scan segments and the APB chain
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_chains 8
set apb_chain   8

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Clock port behind a flop, followed back through clock gates and buffers
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$flop getId]_QN"]
    $iterm connect $net
  }
  return $net
}

proc connect_scan_input {flop net} {
  set iterm [$flop findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A synchronizer's first stage is followed at once by its second stage, so
# no chain ends on it and its output goes to nothing outside its pair
proc pair_synchronizers {flops} {
  set block [ord::get_db_block]
  set ordered {}
  set taken [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $taken $name]} {
      continue
    }
    if {[string match *sync_q* $name]} {
      set first [$block findInst [string map {sync_q meta_q} $name]]
      if {$first ne "NULL" && [lsearch -exact $flops $first] >= 0} {
        continue
      }
    }
    lappend ordered $flop
    dict set taken $name 1
    if {[string match *meta_q* $name]} {
      set second [$block findInst [string map {meta_q sync_q} $name]]
      if {$second ne "NULL" && ![dict exists $taken [$second getName]]} {
        lappend ordered $second
        dict set taken [$second getName] 1
      }
    }
  }
  return $ordered
}

# Flops of a band in a loop: east along its south half, back west along its
# north half, so the segment ends where it started
proc loop_order {flops} {
  set ys [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set outward {}
  set back {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$y < $middle} {
      lappend outward [list $x $flop]
    } else {
      lappend back [list $x $flop]
    }
  }
  set ordered [lmap entry [lsort -integer -index 0 $outward] {lindex $entry 1}]
  lappend ordered {*}[lmap entry [lsort -integer -decreasing -index 0 $back] {lindex $entry 1}]
  return $ordered
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root $inst] {
    clk     { lappend core_flops [list [lindex [$inst getLocation] 1] $inst] }
    pclk    { lappend apb_flops $inst }
    default { utl::error FLW 960 "Flop [$inst getName] has no clock port behind it." }
  }
}

# ----------------------------------------------------------------------------
# Core segments
# ----------------------------------------------------------------------------

# Chain i runs from scan_in[i] through a band of the strip and then into
# chain i of u_lane0, which the RTL fed straight from the port. A chain that
# would end on a synchronizer's first stage takes the second stage along.
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set total [llength $core_flops]
set ordered {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend ordered {*}[loop_order [lrange $core_flops [expr {$chain * $total / $core_chains}] \
    [expr {($chain + 1) * $total / $core_chains - 1}]]]
}
set ordered [pair_synchronizers $ordered]

set lengths {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  if {[string match *meta_q* [[lindex $ordered $last] getName]]} {
    incr last
  }
  set members [lrange $ordered $first $last]
  set first [expr {$last + 1}]

  # The port may already have its input buffer
  set partition_input [[$block findInst u_lane0] findITerm "scan_in\[$chain\]"]
  set source [$partition_input getNet]
  if {$source eq "NULL"} {
    utl::error FLW 961 "u_lane0 scan_in\[$chain\] is not fed from scan_in\[$chain\]."
  }
  foreach flop $members {
    connect_scan_input $flop $source
    set source [output_net $flop]
  }
  $partition_input disconnect
  $partition_input connect $source
  lappend lengths [llength $members]
}

# ----------------------------------------------------------------------------
# APB chain
# ----------------------------------------------------------------------------

# scan_out[8] was tied low in the RTL. Its tie cell goes, and the pclk flops
# form the chain alone, in one loop from the west pins.
set scan_out [$block findBTerm "scan_out\[$apb_chain\]"]
set net [$scan_out getNet]
$scan_out disconnect
while {$net ne "NULL"} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || [llength $drivers] != 1} {
    break
  }
  set driver [[lindex $drivers 0] getInst]
  set upstream "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set upstream [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $upstream
}

set members [pair_synchronizers [loop_order $apb_flops]]
if {[string match *meta_q* [[lindex $members end] getName]]} {
  utl::error FLW 962 "APB chain ends on a synchronizer's first stage."
}
set scan_in [$block findBTerm "scan_in\[$apb_chain\]"]
set source [$scan_in getNet]
if {$source eq "NULL"} {
  set source [odb::dbNet_create $block "scan_in_$apb_chain"]
  $scan_in connect $source
}
foreach flop $members {
  connect_scan_input $flop $source
  set source [output_net $flop]
}
$scan_out connect $source
lappend lengths [llength $members]

utl::info FLW 963 "Top scan segments 0-7 and APB chain 8: lengths [join $lengths { }]."

# ----------------------------------------------------------------------------
# Timing after global placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set ::place_report_stage 3_3_place_gp
source flow/common/place_report.tcl
