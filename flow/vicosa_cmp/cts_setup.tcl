# ============================================================================
# cts_setup.tcl  Clock wire RC and clock trunks before CTS
# ============================================================================

# Clock buffers are spaced for M5's 19 ohm/um, as in the partitions, in
# place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The global router then keeps clock nets on M4 and above, whose resistance
# is close to M5's. Run 59 had a fifth of the trunks' guide length on M2
# and M3.
set_routing_layers -signal M2-M7 -clock M4-M7

# The trunks, partition feeds and taps are built here, and CTS_ARGS then
# lets the tree builder build only the leaf trees below the taps
source flow/vicosa_cmp/clock_trunk.tcl
