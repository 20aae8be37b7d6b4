# ============================================================================
# cts_detach.tcl  Clock wire RC and SRAM clock pins before CTS
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The buffers are spaced for
# M5's 19 ohm/um instead, which was not checked against the routed clock layers.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, balanced
# apart from the flops. Every SRAM clock pin, or the CLK pin of the clock
# gate that drives it, is taken off the clock here and joined to a register
# leaf next to it after the tree is built.
set block [ord::get_db_block]
set ::detached_clock_pins {}
set ::write_gates_sized 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin $iterm
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set pin [[$driver getInst] findITerm CLK]
      # The write gate's x1 output reached 0.325 ns at SS on the SRAM clock
      # pin (run 40) against 0.32 ns; its x3 twin drives that pin. Clock
      # nets are outside slew repair, so the size is set here, before the
      # tree and the legalization that follows it.
      if {[[[$driver getInst] getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
        incr ::write_gates_sized
      }
    }
    set clock_net [$pin getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    lappend ::detached_clock_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName] [$clock_net getName]]
    $pin disconnect
  }
}

utl::info FLW 950 "Clock pins detached before CTS: [llength $::detached_clock_pins]."
utl::info FLW 951 "SRAM clock gates sized from x1 to x3: $::write_gates_sized."
