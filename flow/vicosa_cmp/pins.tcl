# ============================================================================
# pins.tcl  Top pin placement from the interface tables
# ============================================================================

source flow/vicosa_cmp/pin_table.tcl

# Spread pins evenly over a span of one edge, alternating two layers, each pin
# on a track of its own layer (offsets as in the platform's make_tracks)
proc place_edge_pins {names edge start end layers} {
  set tech [ord::get_db_tech]
  set count [llength $names]
  set step [expr {($end - $start) / max($count - 1, 1)}]

  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set tech_layer [$tech findLayer $layer]
    set pitch  [expr {[$tech_layer getPitch] / 1000.0}]
    set width  [expr {[$tech_layer getWidth] / 1000.0}]
    set offset [dict get {M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
    set along  [expr {$start + $index * $step}]
    set along  [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $along 0] \
        -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $along] \
        -pin_size [list [expr {8 * $width}] $width] -force_to_die_boundary
    }
    incr index
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Every wide pin spans the whole edge, so each slice lies under its own part
# of the strip and the sideband group sits at the centre
set south [pin_bits [read_pin_groups $::env(PIN_TABLE) "South edge pin groups, west to east"]]
set edge_clear 2.0
place_edge_pins $south south $edge_clear [expr {[$die xMax] / double($dbu) - $edge_clear}] {M5 M7}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# APB and scan pins at 0.5 um, low in the strip beside the APB block
set west [pin_bits [read_pin_groups $::env(PIN_TABLE) "West edge pins, south to north"]]
set west_start 10.0
set west_pitch 0.5
place_edge_pins $west west $west_start [expr {$west_start + $west_pitch * ([llength $west] - 1)}] {M4 M6}

utl::info FLW 942 "Top pins placed: [llength $south] south on M5/M7, [llength $west] west on M4/M6."
