# ============================================================================
# standalone_sdc.tcl  Constraints with clock arrivals written as numbers
# ============================================================================

proc fail {message} {
  puts stderr "standalone_sdc: FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {name path} {
  if {![file readable $path]} {
    fail "$name $path is missing"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set database  [input_file STANDALONE_DB   [setting STANDALONE_DB]]
set spef      [input_file STANDALONE_SPEF [setting STANDALONE_SPEF]]
set sdc       [input_file STANDALONE_SDC  [setting STANDALONE_SDC]]
set helper    [input_file STANDALONE_HELPER [setting STANDALONE_HELPER /opt/signoff/sdc.tcl]]
set corner    [setting STANDALONE_CORNER]
set output    [setting STANDALONE_OUT]
set libraries [setting STANDALONE_LIBS]
foreach library $libraries {
  input_file Liberty $library
}

file mkdir [file dirname $output]
file delete -force $output $output.body

# ----------------------------------------------------------------------------
# Routed database at one corner
# ----------------------------------------------------------------------------

# The kit's Liberty has timing groups on output pins (1212), and the cells
# without LEF masters are dont-use anyway (2056)
suppress_msg 1212 2056

foreach library $libraries {
  read_liberty $library
}
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "$spef: $message"
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# The helper is read once, here. Its at_mean_arrival names the register
# nearest the mean as a reference pin, which ties the SDC to this database,
# so it is replaced by the mean itself, taken from the helper's own
# mean_clock_arrival at this corner with the constraints read so far.
source $helper
set ::clock_tree_built 1
array set ::mean_arrival {}

proc at_mean_arrival {clock} {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    fail "$clock reaches no register on a propagated tree in $::database"
  }
  set ::mean_arrival($clock) $mean
  return [list -clock $clock -mean_arrival $mean]
}

# A delay that counts from the mean arrival takes it into its value. An
# input is launched that much later and an output is captured that much
# later, so the mean is added to input delays and taken from output delays.
proc port_delay {command sign arguments} {
  set index [lsearch -exact $arguments -mean_arrival]
  if {$index < 0} {
    return [uplevel 2 [list ::standalone::$command {*}$arguments]]
  }
  set mean [lindex $arguments [expr {$index + 1}]]
  set arguments [lreplace $arguments $index [expr {$index + 1}]]
  set delay [lindex $arguments end-1]
  if {![string is double -strict $delay]} {
    fail "$command $arguments: no delay value ahead of the port list"
  }
  if {[llength [lindex $arguments end]] == 0} {
    fail "$command $arguments: no port"
  }
  set arguments [lreplace $arguments end-1 end-1 [expr {$delay + $sign * $mean}]]
  return [uplevel 2 [list ::standalone::$command {*}$arguments]]
}

namespace eval ::standalone {}
rename ::set_input_delay  ::standalone::set_input_delay
rename ::set_output_delay ::standalone::set_output_delay
proc ::set_input_delay  {args} { port_delay set_input_delay   1 $args }
proc ::set_output_delay {args} { port_delay set_output_delay -1 $args }

# A pattern that matches nothing would drop its constraint without a word
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::standalone::$command
  proc ::$command {args} "
    set found \[uplevel 1 \[list ::standalone::$command {*}\$args\]\]
    if {\[llength \$found\] == 0 && \"-quiet\" ni \$args} {
      fail \"$command \$args matches nothing\"
    }
    return \$found
  "
}

# The constraints source the helper again, which would restore the
# reference pin, and every other file is read as it stands
rename ::source ::standalone::source
proc ::source {args} {
  if {[file normalize [lindex $args end]] eq [file normalize $::helper]} {
    return
  }
  uplevel 1 [list ::standalone::source {*}$args]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {[catch {source $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
if {[array size ::mean_arrival] == 0} {
  fail "$sdc takes no clock arrival from the helper"
}

write_sdc -no_timestamp $output.body

# ----------------------------------------------------------------------------
# Standalone file
# ----------------------------------------------------------------------------

set handle [open $output.body]
set body [read $handle]
close $handle
foreach word [list $helper at_mean_arrival mean_arrival -reference_pin "source "] {
  if {[string first $word $body] >= 0} {
    fail "$sdc leaves '$word' in the written constraints"
  }
}

set handle [open $output w]
puts $handle "# Generated by scripts/standalone_sdc.tcl from $sdc. Do not edit."
puts $handle "# Database $database with $spef, $corner corner. Times in ps, loads in fF."
foreach clock [lsort [array names ::mean_arrival]] {
  puts $handle [format "# Port delays on %s count from its mean register clock arrival at the %s corner, %.2f ps." \
    $clock $corner $::mean_arrival($clock)]
}
puts -nonewline $handle $body
close $handle
file delete $output.body

puts "standalone_sdc: wrote $output"
