# ============================================================================
# view_latency.tcl  Partition clock tree delay from its view
# ============================================================================

# Earliest and latest rising arrival at the partition's registers, in ps,
# as write_timing_model puts them on the clk pin (min and max_clock_tree_path)
proc view_latency {master corner} {
  if {[info exists ::view_latency_cache($master,$corner)]} {
    return $::view_latency_cache($master,$corner)
  }
  set path $::env(TOP_VIEW_DIR)/${master}_${corner}.lib
  set handle [open $path]
  set text [read $handle]
  close $handle

  set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  set found {}
  foreach {match side value} [regexp -all -inline $pattern $text] {
    dict set found $side $value
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "view_latency: $path has no clock tree path on its clock pin"
  }
  set ::view_latency_cache($master,$corner) [list [dict get $found min] [dict get $found max]]
  return $::view_latency_cache($master,$corner)
}
