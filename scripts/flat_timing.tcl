# ============================================================================
# flat_timing.tcl  Whole-chip timing on the levels' final netlists
# ============================================================================

set start_time [clock seconds]

proc fail {message} {
  flush stdout
  puts stderr "flat_timing: FAIL $message"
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

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name $path is missing"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner [setting FLAT_CORNER SS]
set mode   [setting FLAT_MODE func]
set out    [setting FLAT_OUT build/flat]

switch $corner {
  SS      { set check max }
  FF      { set check min }
  default { fail "FLAT_CORNER must be SS or FF, not $corner" }
}
if {$mode ni {func shift}} {
  fail "FLAT_MODE must be func or shift, not $mode"
}

set partitions {
  u_lane0   LANE
  u_lane1   LANE
  u_lane2   LANE
  u_lane3   LANE
  u_decoder DECODER
}

set top_netlist [input_file TOP_NETLIST]
set top_spef    [input_file TOP_SPEF]
foreach kind {LANE DECODER} {
  set netlist($kind) [input_file ${kind}_NETLIST]
  set spef($kind)    [input_file ${kind}_SPEF]
  set summary($kind) [expr {[info exists ::env(${kind}_SUMMARY)] ? $::env(${kind}_SUMMARY) : ""}]
}
set sdc [input_file TOP_SDC]

file mkdir $out
set report_path [file join $out flat_${mode}_${corner}.rpt]
set ports_path  [file join $out ports_${mode}_${corner}.tsv]
file delete -force $report_path $ports_path

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The kit's Liberty has timing groups on output pins (1212), and clk and
# pclk share no period (1010). Both warnings are expected on every run.
suppress_msg 1212 1010

set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend libraries $lib_dir/asap7sc7p5t_$file
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib

foreach library $libraries {
  if {![file readable $library]} {
    fail "Liberty $library is missing"
  }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $top_netlist
read_verilog $netlist(LANE)
read_verilog $netlist(DECODER)

# A cell without Liberty or a module without netlist must stop the run, not
# become an empty black box that times nothing
if {[catch {link_design -no_black_boxes vicosa_cmp} linked] || !$linked} {
  fail "link of vicosa_cmp failed, a module or Liberty cell is missing"
}

dict for {instance kind} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the $kind netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $top_spef
dict for {instance kind} $partitions {
  read_spef -path $instance $spef($kind)
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Drivers without a load, such as the tree's dummy clock loads and unread
# APB bits, have no parasitics and are not counted. The partial list also
# names the missing loads, one level deeper, which are left out here.
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  if {$section eq "partial"} {
    lappend partial $name
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    lappend unannotated $name
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {$loads} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] || [llength $partial]} {
  fail "parasitics missing on [llength $unannotated] loaded nets ([lrange $unannotated 0 4])\
    and partly on [llength $partial] ([lrange $partial 0 4])"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's port budgets count from the mean of its own registers, as in its
# own run where the partitions are macros. all_registers is narrowed to the
# top's registers while its SDC measures that mean.
set partition_prefix "^([join [dict keys $partitions] |])/"
set register_args [info args ::sta::all_registers]
set register_body [info body ::sta::all_registers]
proc ::sta::all_registers_chip $register_args $register_body
proc ::sta::all_registers {args} {
  set top {}
  foreach object [all_registers_chip {*}$args] {
    if {![regexp $::partition_prefix [get_full_name $object]]} {
      lappend top $object
    }
  }
  return $top
}

set ::clock_tree_built 1
read_sdc $sdc
proc ::sta::all_registers $register_args $register_body
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report helpers
# ----------------------------------------------------------------------------

set report [open $report_path w]

proc line {args} {
  puts $::report [join $args ""]
}

proc title {text} {
  line ""
  line $text
  line [string repeat - [string length $text]]
  line ""
}

proc ps {value} {
  if {![string is double -strict $value]} {
    return "."
  }
  return [format "%.1f" $value]
}

proc path_end_row {path_end} {
  set slack [sta::time_sta_ui [$path_end slack]]
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  return [list $slack $start $end]
}

set empty {}

line "Flat timing of vicosa_cmp, mode $mode, corner $corner"
line ""
line [format "%-10s %s" top $top_netlist]
line [format "%-10s %s" "" $top_spef]
dict for {instance kind} $partitions {
  line [format "%-10s %s" $instance $netlist($kind)]
  line [format "%-10s %s" "" $spef($kind)]
}
line [format "%-10s %s" sdc $sdc]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

title "1. Slack"
line [format "%-6s %12s %14s %10s" Check "WNS (ps)" "TNS (ps)" Failing]
set overall {}
foreach {name side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  line [format "%-6s %12s %14s %10d" $name [ps $worst] [ps $total] $count]
  if {![string is double -strict $worst]} {
    lappend empty slack
    continue
  }
  dict set overall $name [list $worst $count]
}

# The worst endpoints of both checks at this corner, wherever they lie, so
# that a miss outside the partition pins' paths is located too
foreach {name side} {setup max hold min} {
  line ""
  line "Worst 10 endpoints, $name:"
  line ""
  line [format "%10s  %-60s %s" "Slack (ps)" Startpoint Endpoint]
  set worst_ends [find_timing_paths -path_delay $side -group_path_count 10 \
                    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst_ends]} {
    lappend empty worst/$name
    line "no path"
    continue
  }
  foreach path_end [lrange $worst_ends 0 9] {
    lassign [path_end_row $path_end] slack start end
    line [format "%10s  %-60s %s" [ps $slack] $start $end]
  }
}

# ----------------------------------------------------------------------------
# Registers timed
# ----------------------------------------------------------------------------

# Endpoint counts do not show a register that no clock edge reaches. In
# OpenSTA a clock gate whose SE or ENA is held at 1 passes no rising edge,
# so a mode that held scan_en at 1 would leave every register behind a gate
# without a check.
proc owner {pin} {
  if {[regexp $::partition_prefix [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

set owners [concat top [dict keys $partitions]]
foreach owner $owners {
  foreach field {registers clocked data setup hold} {
    dict set timed_registers $owner $field 0
  }
}
proc tally {owner field} {
  dict set ::timed_registers $owner $field [expr {[dict get $::timed_registers $owner $field] + 1}]
}

set active_edge {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
  foreach pin [all_registers $option [all_clocks] -clock_pins] {
    dict set active_edge $pin $edge
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set owner [owner $pin]
  tally $owner registers
  if {[dict exists $active_edge $pin] &&
      [finite [get_property $pin arrival_max_[dict get $active_edge $pin]]]} {
    tally $owner clocked
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
foreach pin [all_registers -data_pins] {
  set owner [owner $pin]
  tally $owner data
  if {[finite [get_property $pin slack_max]]} {
    tally $owner setup
  }
  if {[finite [get_property $pin slack_min]]} {
    tally $owner hold
  }
}

title "2. Registers timed"
line "Clocked counts the register clock pins that the active edge of a clock reaches. Data pins"
line "are the registers' other inputs, with a setup or a hold check where a path ends there."
line ""
line [format "%-10s %10s %10s %10s %10s %10s" Owner Registers Clocked "Data pins" Setup Hold]
foreach field {registers clocked data setup hold} {
  dict set register_total $field 0
}
foreach owner $owners {
  set row [dict get $timed_registers $owner]
  line [format "%-10s %10d %10d %10d %10d %10d" $owner {*}[dict values $row]]
  dict for {field count} $row {
    dict incr register_total $field $count
  }
}
line [format "%-10s %10d %10d %10d %10d %10d" total {*}[dict values $register_total]]
if {[llength $unclocked]} {
  line ""
  line "No clock edge at [llength $unclocked] register clock pins, first:"
  foreach name [lrange [lsort $unclocked] 0 9] {
    line "  $name"
  }
}
if {![dict get $register_total registers]} {
  lappend empty registers
}

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------

set boundary_pins {}
dict for {instance kind} $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] ni {clk scan_en}} {
      dict lappend boundary_pins $instance,[get_property $pin direction] $pin
    }
  }
}
set all_boundary_pins [concat {*}[dict values $boundary_pins]]

set check_name [expr {$check eq "max" ? "setup" : "hold"}]
title "3. Paths across partition pins, $check_name"
line "Worst path into and out of each instance:"
line ""
line [format "%-10s %-4s %10s  %-60s %s" Instance Way "Slack (ps)" Startpoint Endpoint]
dict for {instance kind} $partitions {
  foreach direction {input output} {
    set way [expr {$direction eq "input" ? "in" : "out"}]
    set path_end [find_timing_paths -through [dict get $boundary_pins $instance,$direction] \
                    -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_end]} {
      lappend empty crossing/$instance/$direction
      line [format "%-10s %-4s %10s" $instance $way "no path"]
      continue
    }
    lassign [path_end_row [lindex $path_end 0]] slack start end
    line [format "%-10s %-4s %10s  %-60s %s" $instance $way [ps $slack] $start $end]
  }
}

line ""
line "Worst 20 paths through any partition pin:"
line ""
set crossing [find_timing_paths -through $all_boundary_pins -path_delay $check \
                -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
if {![llength $crossing]} {
  lappend empty crossing
} else {
  set crossing_worst [lindex [path_end_row [lindex $crossing 0]] 0]
}
line [format "%10s  %-60s %s" "Slack (ps)" Startpoint Endpoint]
foreach path_end [lrange $crossing 0 19] {
  lassign [path_end_row $path_end] slack start end
  line [format "%10s  %-60s %s" [ps $slack] $start $end]
}
line ""
close $report
report_checks -through $all_boundary_pins -path_delay $check -format full_clock \
  -fields {cap slew input_pin} -digits 1 >> $report_path
set report [open $report_path a]

# ----------------------------------------------------------------------------
# Paths inside each partition
# ----------------------------------------------------------------------------

# Mean register clock arrival per instance, which the port table counts
# from. The register file is left out, as in each partition's own run where
# it is a macro.
set mean {}
set latencies [::clock_arrival::latencies fakeregfile_128x64]
if {[dict exists $latencies clk]} {
  dict for {pin corners} [dict get $latencies clk] {
    if {[regexp $partition_prefix [get_full_name $pin] -> instance]} {
      dict for {scene time} $corners {
        dict lappend mean $instance [sta::time_sta_ui $time]
      }
    }
  }
}
dict for {instance times} $mean {
  dict set mean $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Own figures from the partition's final stage summary (func mode only)
set own_corner [expr {$corner eq "SS" ? "slow" : "fast"}]
set notes {}
foreach kind {LANE DECODER} {
  set own_slack($kind) ""
  set own_clock($kind) ""
  if {![file readable $summary($kind)]} {
    lappend notes "No own figures for $kind, summary '$summary($kind)' is missing."
    continue
  }
  set handle [open $summary($kind)]
  foreach text [split [read $handle] "\n"] {
    if {[regexp "^\\S+\\s+$own_corner\\s+setup\\s+(\\S+) ps\\s+tns\\s+\\S+ ps\\s+hold\\s+(\\S+) ps" $text -> setup hold]} {
      set own_slack($kind) [expr {$check eq "max" ? $setup : $hold}]
    }
    if {[regexp "^\\S+\\s+$own_corner\\s+clock mean\\s+(\\S+) ps" $text -> arrival]} {
      set own_clock($kind) $arrival
    }
  }
  close $handle
  if {$mode ne "func"} {
    set own_slack($kind) ""
  }
}

title "4. Paths inside each partition, $check_name"
line "Own slack and clock arrival are the partition's final stage figures in func mode."
line "Flat clock arrival is the mean over the instance's registers and includes the top's tree."
foreach note $notes {
  line $note
}
line ""
line [format "%-10s %10s %10s %10s %12s %12s  %s" Instance "Flat (ps)" "Own (ps)" "Change" \
        "Clock flat" "Clock own" "Worst path"]
dict for {instance kind} $partitions {
  set cells [get_cells $instance/*]
  set path_end [find_timing_paths -from $cells -to $cells -path_delay $check \
                  -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_end]} {
    lappend empty inside/$instance
    line [format "%-10s %10s" $instance "no path"]
    continue
  }
  lassign [path_end_row [lindex $path_end 0]] slack start end
  set own $own_slack($kind)
  set change [expr {[string is double -strict $own] ? $slack - $own : ""}]
  set flat_clock [expr {[dict exists $mean $instance] ? [dict get $mean $instance] : ""}]
  line [format "%-10s %10s %10s %10s %12s %12s  %s" $instance [ps $slack] [ps $own] [ps $change] \
          [ps $flat_clock] [ps $own_clock($kind)] "$start -> $end"]
}
line ""

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

# Each pin is measured at the first cell inside the partition (the port
# buffer), so the short wire from the pin to that buffer counts as outside.
set ports [open $ports_path w]
puts $ports "# generated by scripts/flat_timing.tcl, mode $mode, corner $corner, check $check, ps"
puts $ports [join {instance port direction clock arrival required slack} "\t"]
set timed 0
dict for {instance kind} $partitions {
  set clock [expr {[dict exists $mean $instance] ? [dict get $mean $instance] : ""}]
  foreach pin [get_pins $instance/*] {
    set port      [get_property $pin name]
    set direction [get_property $pin direction]
    if {$port eq "clk"} {
      continue
    }
    set arrivals  {}
    set requireds {}
    set slacks    {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} {
        continue
      }
      if {($direction eq "input" && ![$other is_load]) || ($direction eq "output" && ![$other is_driver])} {
        continue
      }
      foreach edge {rise fall} {
        set arrival [get_property $other arrival_${check}_$edge]
        set slack   [get_property $other slack_${check}_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack] ||
            abs($arrival) > 1e20 || abs($slack) > 1e20} {
          continue
        }
        lappend arrivals $arrival
        lappend slacks $slack
        lappend requireds [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
      }
    }
    $connected finish
    if {![llength $arrivals]} {
      puts $ports [join [list $instance $port $direction [ps $clock] . . .] "\t"]
      continue
    }
    incr timed
    set pick [expr {$check eq "max" ? "max" : "min"}]
    set tight [expr {$check eq "max" ? "min" : "max"}]
    puts $ports [join [list $instance $port $direction [ps $clock] \
      [ps [tcl::mathfunc::$pick {*}$arrivals]] [ps [tcl::mathfunc::$tight {*}$requireds]] \
      [ps [tcl::mathfunc::min {*}$slacks]]] "\t"]
  }
}
close $ports
if {!$timed} {
  lappend empty ports
}

title "5. Partition pins"
line "$timed timed pins written to $ports_path"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Each mode is judged on setup and hold over all endpoints, on the corner's
# check through the partition pins and on a clock edge at every register.
set verdict {}
set misses {}
proc judge {figure value miss} {
  lappend ::verdict [list $figure $value [expr {$miss eq "" ? "pass" : "FAIL"}]]
  if {$miss ne ""} {
    lappend ::misses $miss
  }
}

dict for {name figures} $overall {
  lassign $figures worst count
  judge "$name, all endpoints" "[ps $worst] ps, $count failing" \
    [expr {$worst < 0 ? "$name [ps $worst] ps on $count endpoints" : ""}]
}
if {[info exists crossing_worst]} {
  judge "$check_name, through partition pins" "[ps $crossing_worst] ps" \
    [expr {$crossing_worst < 0 ? "$check_name [ps $crossing_worst] ps through partition pins" : ""}]
}
set registers [dict get $register_total registers]
judge "register clock pins without a clock edge" "[llength $unclocked] of $registers" \
  [expr {[llength $unclocked] ? "[llength $unclocked] of $registers register clock pins without a clock edge" : ""}]

title "6. Verdict"
line [format "%-42s %-24s %s" Figure Value Result]
foreach row $verdict {
  line [format "%-42s %-24s %s" {*}$row]
}

set elapsed [expr {[clock seconds] - $start_time}]
title "7. Run"
line "Run time $elapsed s"
close $report

if {[llength $empty]} {
  set misses [linsert $misses 0 "empty report sections: [join $empty {, }]"]
}
if {[llength $misses]} {
  fail "$mode $corner: [join $misses {; }] ($report_path)"
}
puts [format "flat_timing: PASS %s %s: setup %s ps, hold %s ps, %s %s ps through partition pins,\
  %d of %d register clock pins clocked, %d s (%s)" $mode $corner \
  [ps [lindex [dict get $overall setup] 0]] [ps [lindex [dict get $overall hold] 0]] \
  $check_name [ps $crossing_worst] [dict get $register_total clocked] $registers $elapsed $report_path]
exit 0
