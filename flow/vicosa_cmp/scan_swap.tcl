# ============================================================================
# scan_swap.tcl  Top scan flops and a scan_en buffer tree
# ============================================================================

source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# With the strip stages scan_en reaches 26,908 pins on one net, and the
# repair inside timing-driven global placement had not finished it after 45
# minutes. The pins are split here, before placement: leaves of 48 pins in
# name order, so that a leaf serves bits of the same registers, under
# branches of 24 leaves each, and placement puts every buffer by its loads.
set leaf_size     48
set branch_size   24
set leaf_master   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
}
set loads [lsort -dictionary -index 0 $loads]

proc scan_enable_buffer {master name iterms} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

set leaf_inputs {}
for {set first 0} {$first < [llength $loads]} {incr first $leaf_size} {
  set iterms {}
  foreach load [lrange $loads $first [expr {$first + $leaf_size - 1}]] {
    lappend iterms [lindex $load 1]
  }
  lappend leaf_inputs [scan_enable_buffer $leaf_master scan_en_leaf_[llength $leaf_inputs] $iterms]
}

set branch_inputs {}
for {set first 0} {$first < [llength $leaf_inputs]} {incr first $branch_size} {
  set iterms [lrange $leaf_inputs $first [expr {$first + $branch_size - 1}]]
  lappend branch_inputs [scan_enable_buffer $branch_master scan_en_branch_[llength $branch_inputs] $iterms]
}

foreach iterm $branch_inputs {
  $iterm connect $scan_enable
}

utl::info FLW 902 "scan_en tree: [llength $loads] pins, [llength $leaf_inputs] leaves, [llength $branch_inputs] branches."
