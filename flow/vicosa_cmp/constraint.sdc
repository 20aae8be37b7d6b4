# ============================================================================
# constraint.sdc  Top flow constraints
# ============================================================================

# scan_en stays free in the flow, so scan shift paths get hold repair as well
set ::scan_en_free 1
source constraints/vicosa_cmp_func.sdc

# ----------------------------------------------------------------------------
# scan_en in the flow
# ----------------------------------------------------------------------------

# scan_en switches only in shift, at 10 ns, and every sign-off mode holds it.
# Its setup gets four core cycles so that repair leaves its tree alone, and
# hold stays at the launch edge for the shift paths.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold  3 -from [get_ports scan_en]
