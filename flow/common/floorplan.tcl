# ============================================================================
# floorplan.tcl  Scan flops, partition outline and pins
# ============================================================================

source flow/common/scan_swap.tcl
source flow/common/pins.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the synthesized cells (scan flops included) and macros at
# CORE_UTILIZATION. It is widened where the south pins need more room at two
# M5 tracks each, and kept tall enough for a macro stack over a logic band.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area    0.0
set macro_area   0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area   [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set south_order [south_pin_order]
set core_area   [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set pin_width   [expr {[llength $south_order] * 2 * 0.048 + 2.0}]

set site_width 0.054
set row_height 0.270
set margin     $::env(CORE_MARGIN)

set core_width [expr {max(sqrt($core_area), $pin_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set min_height [expr {$macro_height > 0 ? 2 * $macro_height + 15.0 : 0.0}]
set core_height [expr {max($core_area / $core_width, $min_height)}]

# A row count of 4 modulo 8 puts the core top on the M4 pitch, so macros
# flush with it keep their pins on track
set rows [expr {int(ceil($core_height / $row_height))}]
set rows [expr {$rows + (12 - $rows % 8) % 8}]
set core_height [expr {$rows * $row_height}]

utl::info FLW 904 [format "Outline: cells %.0f um2, macros %.0f um2, south pins %d, derived core %.3f x %.3f um." \
  $cell_area $macro_area [llength $south_order] $core_width $core_height]

# The outlines were frozen with the RTL (specification, section 12.1), and a
# later RTL change must not move them: the lane's read pointer copies alone
# made the derived core 0.162 um wider. The derivation above stays as the
# utilization check against the frozen core.
set frozen_die [dict create cmp_lane {128.898 130.680} cmp_decoder {123.012 74.520}]
if {[dict exists $frozen_die $::env(DESIGN_NAME)]} {
  lassign [dict get $frozen_die $::env(DESIGN_NAME)] frozen_width frozen_height
  set frozen_core_width  [expr {$frozen_width - 2 * $margin}]
  set frozen_core_height [expr {$frozen_height - 2 * $margin}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($frozen_core_width * $frozen_core_height)}]
  utl::info FLW 905 [format "Frozen core %.3f x %.3f um, %.1f%% of it in synthesized cells and macros." \
    $frozen_core_width $frozen_core_height $utilization]
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
}

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Tie cells placed before the outline changed would stay off the rows
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

place_partition_pins $south_order
