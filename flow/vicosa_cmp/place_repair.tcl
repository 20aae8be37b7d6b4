# ============================================================================
# place_repair.tcl  Setup repair ahead of legalization
# ============================================================================

# scan_en reaches every SE pin across the die from the west edge, and
# repair_design sizes its tree for slew and load only. One round of timing
# repair here fixes that tree before the detailed placer legalizes it.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
