# ============================================================================
# cts_setup.tcl  Clock wire RC before CTS
# ============================================================================

# Clock buffers are spaced for M5's 19 ohm/um, as in the partitions, in
# place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# With insertion delay on, as by default, the tree builder puts each
# partition on a macro tree and takes the view's max_clock_tree_path (rise
# and fall averaged) as its insertion delay. The top's registers get a tree
# of their own behind clkbuf_regs_0_clk, and delay buffers then bring every
# branch to the latest arrival. While the clock was ideal, OpenSTA took the
# same max_clock_tree_path off the views' arcs, so placement saw the
# partitions as this tree will place them.
