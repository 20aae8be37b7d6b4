# ============================================================================
# flat_shift_held.sdc  Top shift constraints with scan_en held at 1
# ============================================================================

source constraints/vicosa_cmp_shift.sdc

# Held at 1, scan_en stops the rising edge at every clock gate
set_case_analysis 1 [get_ports scan_en]
