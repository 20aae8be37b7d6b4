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

# Half perimeter of the box around a flop and the loads of its output
proc output_spread {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1e12
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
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

# Flops in a loop: east along the south half, back west along the north
# half, so the chain ends where it started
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

# Chain i enters u_lane0 straight from scan_in[i] as in the RTL and leaves
# u_lane3 at the east end. The top's band then runs west along the strip to
# scan_out[i], so neither chain end crosses the die. A chain that would end
# on a synchronizer's first stage takes the second stage along.
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set total [llength $core_flops]
set ordered {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $total / $core_chains}] \
    [expr {($chain + 1) * $total / $core_chains - 1}]]
  set band [lmap flop $band {list [lindex [$flop getLocation] 0] $flop}]
  lappend ordered {*}[lmap entry [lsort -integer -decreasing -index 0 $band] {lindex $entry 1}]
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

  # The last flop also drives scan_out. One whose output already crossed the
  # die to the lanes left the port at the far end of a repair buffer chain,
  # 577 ps late, so the end is the most local of the 32 westmost flops.
  set end ""
  foreach flop [lrange $members end-31 end] {
    if {[string match *meta_q* [$flop getName]] || [string match *sync_q* [$flop getName]]} {
      continue
    }
    set spread [output_spread $flop]
    if {$end eq "" || $spread < $end_spread} {
      set end $flop
      set end_spread $spread
    }
  }
  set index [lsearch -exact $members $end]
  set members [linsert [lreplace $members $index $index] end $end]

  # Timing-driven placement has already buffered the old route from u_lane3
  # along the whole strip. Those buffers go, and only the port's own buffer
  # by the pin stays.
  set lane3 [$block findInst u_lane3]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [[$port_net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set port_net [[$driver findITerm A] getNet]
  }
  while {[set driver [[$port_net getFirstOutput] getInst]] ne $lane3} {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 961 "scan_out\[$chain\] is not driven by u_lane3 through buffers."
    }
    set input [[$driver findITerm A] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$port_net getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $port_net
    set port_net $input
  }

  set partition_output [$lane3 findITerm "scan_out\[$chain\]"]
  set source [odb::dbNet_create $block "scan_lane3_$chain"]
  $partition_output disconnect
  $partition_output connect $source
  foreach flop $members {
    connect_scan_input $flop $source
    set source [output_net $flop]
  }

  # The port, or its output buffer, moves onto the last flop's output
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $source
  }
  foreach bterm [$port_net getBTerms] {
    $bterm disconnect
    $bterm connect $source
  }
  odb::dbNet_destroy $port_net
  lappend lengths [llength $members]

  # Placement put the port's buffer between the pin and u_lane3, which drove
  # it in the RTL, 422 um from the pin in the first run without timing-driven
  # placement (-298 ps), so it moves to the pin
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [[[$port getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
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
# Scan port buffers
# ----------------------------------------------------------------------------

# buffer_ports ran before the stitch, so a scan port that the stitch wired
# straight to flops (the APB chain's ends) has no buffer. Each such port
# gets the platform's port buffer at its pin, and detailed placement puts
# it on a site.
set port_buffer [expr {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]
                       ? [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0] : "BUFx2_ASAP7_75t_L"}]
set port_count 0
estimate_parasitics -placement
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direction [$bterm getIoType]
  set bare 0
  foreach iterm [$net getITerms] {
    set facing [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$facing && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {$direction eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [sta::find_net [$net getName]] \
      -location $location -buffer_name scan_port_buffer -net_name scan_port_net
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [sta::find_pin [$bterm getName]] \
      -location $location -buffer_name scan_port_buffer -net_name scan_port_net
  }
  incr port_count
}
global_connect
utl::info FLW 977 "Scan port buffers inserted: $port_count."

# ----------------------------------------------------------------------------
# Timing after global placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set ::place_report_stage 3_3_place_gp
source flow/common/place_report.tcl
