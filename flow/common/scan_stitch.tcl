# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 8

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are taken in 5.4 um bands from the south edge up, alternating west to
# east and back, and the snake is cut into equal chains
set band [expr {round(5.4 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst  [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc distance {bterm inst} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs([$pin xMin] - $x) + abs([$pin yMin] - $y)}]
}

# The tie (and any port buffer) that held scan_out low
proc release_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lmap entry [lrange $flops $first $last] {lindex $entry 2}]

  # Each chain runs in the direction that keeps its two port wires shorter,
  # since scan_in and scan_out sit on opposite side edges
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set forward  [expr {max([distance $scan_in [lindex $members 0]], [distance $scan_out [lindex $members end]])}]
  set backward [expr {max([distance $scan_in [lindex $members end]], [distance $scan_out [lindex $members 0]])}]
  if {$backward < $forward} {
    set members [lreverse $members]
  }

  # A chain never ends on a synchronizer's first stage
  if {[string match *meta_q* [[lindex $members end] getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $source
    set source [net_of [$flop findITerm QN]]
  }

  release_output $scan_out
  $scan_out connect $source
  lappend lengths [llength $members]
}

utl::info FLW 920 "Scan chains stitched: lengths [join $lengths { }]."

# Port and repair buffers from placement join the supply nets here
global_connect

# ----------------------------------------------------------------------------
# Timing after global placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set ::place_report_stage 3_3_place_gp
source flow/common/place_report.tcl
