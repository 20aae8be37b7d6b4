# ============================================================================
# macros.tcl  Lane SRAM stacks against the north corners
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 4} {
  utl::error FLW 910 "Expected four SRAMs in the lane, found [llength $srams]."
}

# ----------------------------------------------------------------------------
# Stacks
# ----------------------------------------------------------------------------

# u_sram0/1 stand west mirrored (pins east), u_sram2/3 east upright (pins
# west), so both pin edges face the datapath between them. The lower index
# of each pair sits at the bottom of its stack.
set master [[lindex $srams 0 1] getMaster]
set width  [expr {[$master getWidth]  / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set left   [expr {[$core xMin] / double($dbu)}]
set right  [expr {[$core xMax] / double($dbu) - $width}]
set top    [expr {[$core yMax] / double($dbu)}]

foreach {index x orient} [list 0 $left MY 1 $left MY 2 $right R0 3 $right R0] {
  set y [expr {$top - (2 - $index % 2) * $height}]
  place_macro -macro_name [lindex $srams $index 0] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A 2 um halo on every macro. A soft blockage 4 um deep in front of each pin
# edge leaves room for the hold buffers that the SRAM inputs need.
set halo  [expr {round(2.0 * $dbu)}]
set front [expr {round(4.0 * $dbu)}]
set stack_bottom [expr {[$core yMax] - round(2 * $height * $dbu)}]
foreach entry $srams {
  set inst [lindex $entry 1]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach {x1 x2} [list \
    [expr {[$core xMin] + round($width * $dbu) + $halo}] [expr {[$core xMin] + round($width * $dbu) + $halo + $front}] \
    [expr {[$core xMax] - round($width * $dbu) - $halo - $front}] [expr {[$core xMax] - round($width * $dbu) - $halo}]] {
  set blockage [odb::dbBlockage_create $block $x1 $stack_bottom $x2 [$core yMax]]
  $blockage setSoft
}
