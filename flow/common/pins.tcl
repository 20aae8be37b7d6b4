# ============================================================================
# pins.tcl  Partition pin order and placement
# ============================================================================

# ----------------------------------------------------------------------------
# Top south order
# ----------------------------------------------------------------------------

# Rows of the table "South edge pin groups, west to east": {name msb lsb}, or
# {name} for a one-bit port
proc read_pin_table {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set rows {}
  set borders -1
  foreach line $lines {
    if {$borders < 0} {
      if {[string match "*South edge pin groups, west to east*" $line]} {
        set borders 0
      }
      continue
    }
    if {[regexp {^\s*=+(\s+=+)+\s*$} $line]} {
      incr borders
      if {$borders == 3} {
        break
      }
      continue
    }
    if {$borders != 2} {
      continue
    }
    if {[regexp {^\s*\d+\s+([A-Za-z_]\w*)\[(\d+):(\d+)\]\s+\d+\s*$} $line -> name msb lsb]} {
      lappend rows [list $name $msb $lsb]
    } elseif {[regexp {^\s*\d+\s+([A-Za-z_]\w*)\s+\d+\s*$} $line -> name]} {
      lappend rows [list $name]
    }
  }
  return $rows
}

# The same order built from the rule, for when the table is missing
proc default_pin_table {} {
  set widths {wr_data 512 cw_data 512 rb_data 704 dl_data 512}
  set sideband {
    wr_valid wr_ready {wr_tag 7 0} {wr_addr 39 0} cw_valid cw_ready {cw_bytes 6 0}
    {cw_beat 1 0} cw_last cw_raw {cw_mask 3 0} {cw_addr 31 0} {cw_tags 31 0} clk rst_n
    rb_valid rb_ready {rb_tag 7 0} dl_valid dl_ready {dl_tag 7 0}
  }
  set rows {}
  foreach group {0 1 rb8 2 3 sideband 4 5 rb9 6 rb10 7} {
    if {$group eq "sideband"} {
      lappend rows {*}$sideband
    } elseif {[string match rb* $group]} {
      set slice [string range $group 2 end]
      lappend rows [list rb_data [expr {64 * $slice + 63}] [expr {64 * $slice}]]
    } else {
      foreach prefix {wr cw rb dl} {
        lappend rows [list ${prefix}_data [expr {64 * $group + 63}] [expr {64 * $group}]]
      }
    }
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Level south order
# ----------------------------------------------------------------------------

# Bit names of the level's south pins, west to east. PIN_GROUP_MAP renames the
# top's prefixes (wr:in cw:out at a lane). A data slice keeps its bits, any
# other row takes the whole level port, lowest bit west.
proc south_pin_order {} {
  set block [ord::get_db_block]
  set rows [read_pin_table $::env(PIN_TABLE)]
  if {[llength $rows] == 0} {
    utl::warn FLW 902 "No pin table in $::env(PIN_TABLE), using the built-in order."
    set rows [default_pin_table]
  }

  set bits {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base $index
    } else {
      dict set bits $name {}
    }
  }

  set prefixes [dict create clk clk rst_n rst_n]
  foreach pair $::env(PIN_GROUP_MAP) {
    lassign [split $pair :] top level
    dict set prefixes $top $level
  }

  set order {}
  foreach row $rows {
    lassign $row top_name msb lsb
    if {$top_name in {clk rst_n}} {
      set name $top_name
    } elseif {[regexp {^([a-z]+)_(\w+)$} $top_name -> prefix field] && [dict exists $prefixes $prefix]} {
      set name [dict get $prefixes $prefix]_$field
    } else {
      continue
    }
    if {![dict exists $bits $name]} {
      continue
    }
    set indices [lsort -integer [dict get $bits $name]]
    if {[llength $indices] == 0} {
      lappend order $name
    } elseif {[string match *_data $name] && $msb ne ""} {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend order "$name\[$bit\]"
      }
    } else {
      foreach bit $indices {
        lappend order "$name\[$bit\]"
      }
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# South pins on M5, spread evenly at two tracks or more; the rest on M4 low on
# the side edges, inputs west and outputs east. A location is the pin centre,
# so it sits half a pin length inside the die.
proc place_partition_pins {south_order} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_width  [expr {[$die dx] / double($dbu)}]

  set m5_pitch   0.048
  set m5_offset  0.012
  set edge_clear 1.0
  set first_track [expr {int(ceil(($edge_clear - $m5_offset) / $m5_pitch))}]
  set last_track  [expr {int(floor(($die_width - $edge_clear - $m5_offset) / $m5_pitch))}]
  set count [llength $south_order]
  set step  [expr {($last_track - $first_track) / max($count - 1, 1)}]
  if {$step < 2} {
    utl::error FLW 903 "South edge holds [expr {($last_track - $first_track) / 2 + 1}] pins at two M5 tracks, $count needed."
  }
  set start [expr {$first_track + (($last_track - $first_track) - $step * ($count - 1)) / 2}]

  set track $start
  foreach name $south_order {
    set x [expr {$m5_offset + $track * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
    incr track $step
  }

  set west {}
  set east {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $south_order} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend east $name
    } else {
      lappend west $name
    }
  }

  set m4_pitch 0.048
  set m4_offset 0.012
  foreach {names x} [list [lsort -dictionary $west] 0.096 [lsort -dictionary $east] [expr {$die_width - 0.096}]] {
    set track [expr {int(ceil((2.0 - $m4_offset) / $m4_pitch))}]
    foreach name $names {
      set y [expr {$m4_offset + $track * $m4_pitch}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024}
      incr track 2
    }
  }
}
