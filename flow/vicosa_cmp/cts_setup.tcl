# ============================================================================
# cts_setup.tcl  Clock wire RC and clock trunks before CTS
# ============================================================================

# Clock buffers are spaced for M5's 19 ohm/um, as in the partitions, in
# place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The trunks, partition feeds and taps are built here, and CTS_ARGS then
# lets the tree builder build only the leaf trees below the taps
source flow/vicosa_cmp/clock_trunk.tcl
