# ============================================================================
# constraint.sdc  Lane flow constraints
# ============================================================================

# scan_en stays free in the flow, so scan shift paths get hold repair as well
set ::scan_en_free 1
source constraints/cmp_lane_func.sdc

# The sign-off limit on every pin is 0.32 ns. The Liberty views' own limits
# are looser at FF, so without this line repair left 28 pins in u_slots over
# 0.32 ns at FF (run 40).
set_max_transition 320 [current_design]
