# ============================================================================
# check_placed.tcl  Constraint, macro and supply checks on a placed partition
# ============================================================================

set level    $::env(LEVEL)
set failures 0

proc result {item ok detail} {
  puts [format "%-14s %-4s %s" $item [expr {$ok ? "ok" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

source /opt/orfs/flow/platforms/asap7/liberty_suppressions.tcl
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(ODB)
source /opt/orfs/flow/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Object queries are wrapped while the SDC files are read, so an empty match
# is counted here rather than passing as a warning
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc flow/$level/constraint.sdc

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
result endpoints [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# The shift SDC is read last and only for its names, since it replaces the
# functional clock with the shift clock
read_sdc constraints/${level}_shift.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
result sdc_match [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] empty queries [join [lrange $unmatched 0 4] {; }]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set overlaps {}
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend overlaps $other
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  result macro [expr {$placed && $inside && $on_grid && [llength $overlaps] == 0}] \
    "$name placed $placed inside_core $inside on_grid $on_grid overlaps {$overlaps}"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
result supply_pins [expr {$open_pins == 0}] "$open_pins supply pins on no net"

# Cells are not on their rails before detailed placement, so the grid is
# checked as a floorplan, and each macro by its own M4 to M5 vias
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net -floorplanning} ok] && $ok == 1}]
  result grid_$net $connected "check_power_grid -net $net -floorplanning"

  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias $shape
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set landed 0
    foreach via $vias {
      set bottom [expr {[$via getTechVia] ne "NULL" ? [[$via getTechVia] getBottomLayer] : [[$via getBlockVia] getBottomLayer]}]
      if {[$bottom getName] eq "M4" && [$via xMin] >= [$box xMin] && [$via xMax] <= [$box xMax] &&
          [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
        incr landed
      }
    }
    result macro_$net [expr {$landed > 0}] "[$inst getName] $landed vias onto its M4 $net rails"
  }
}

puts "check_placed $level: $failures failed"
exit [expr {$failures > 0}]
