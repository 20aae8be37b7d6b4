# ============================================================================
# pin_table.tcl  Pin groups read from the interface tables
# ============================================================================

# Rows of the named table in PIN_TABLE as {name msb lsb}, or {name} for a
# one-bit port
proc read_pin_groups {path caption} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  set rows {}
  set borders -1
  foreach line $lines {
    if {$borders < 0} {
      if {[string match "*$caption*" $line]} {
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
    if {[regexp {^\s*\d+\s+(\w+)\[(\d+):(\d+)\]\s+\d+\s*$} $line -> name msb lsb]} {
      lappend rows [list $name $msb $lsb]
    } elseif {[regexp {^\s*\d+\s+(\w+)\s+\d+\s*$} $line -> name]} {
      lappend rows [list $name]
    }
  }
  if {[llength $rows] == 0} {
    utl::error FLW 940 "No rows under \"$caption\" in $path."
  }
  return $rows
}

# Bit names in table order, lowest bit first within a row
proc pin_bits {rows} {
  set block [ord::get_db_block]
  set bits {}
  foreach row $rows {
    lassign $row name msb lsb
    if {$msb eq ""} {
      set names [list $name]
    } else {
      set names {}
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend names "$name\[$bit\]"
      }
    }
    foreach bit_name $names {
      if {[$block findBTerm $bit_name] eq "NULL"} {
        utl::error FLW 941 "Pin $bit_name of the pin table is not a port of [$block getName]."
      }
      lappend bits $bit_name
    }
  }
  return $bits
}
