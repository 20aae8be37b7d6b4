# ============================================================================
# floorplan.tcl  Partition row, halos and the decoder pocket
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set channel    $::env(TOP_CHANNEL)
set halo       [expr {$channel / 2.0}]

set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
set order {u_lane0 u_lane1 u_decoder u_lane2 u_lane3}
if {[lsort [dict keys $partitions]] ne [lsort $order]} {
  utl::error FLW 950 "Expected partitions $order, found [dict keys $partitions]."
}

# ----------------------------------------------------------------------------
# Row of partitions
# ----------------------------------------------------------------------------

# South edges line up one channel above the strip, so every partition faces
# the strip with its pins. Origins are whole multiples of 0.432 um in x and
# 2.16 um in y, which puts them on the site grid and the row pairs and keeps
# the partitions' M4 and M5 pins on the top's tracks (place_macro would move
# them to the tracks otherwise, off the site grid).
set grid_x 0.432
set grid_y 2.16
set row_y  [expr {$grid_y * ceil(([$core yMin] / double($dbu) + $::env(TOP_STRIP) + $channel) / $grid_y)}]
set x      [expr {[$core xMin] / double($dbu) + $::env(TOP_EDGE_GAP)}]

foreach name $order {
  set inst [dict get $partitions $name]
  set x [expr {$grid_x * ceil($x / $grid_x - 1e-6)}]
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0
  odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows above the strip go, so the pocket north of the decoder and the margins
# beside the lanes take no cells and no wide bus is drawn there. A blockage
# would leave their tap cells off the rows for the detailed placer.
set strip_top [expr {round(($row_y - $halo) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}

utl::info FLW 951 [format "Partitions placed at y %.3f um, row ends at x %.3f um of %.3f, %d rows above the strip removed." \
  $row_y [expr {$x - $channel}] [expr {[$core xMax] / double($dbu)}] $removed]
