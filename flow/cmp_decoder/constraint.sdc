# ============================================================================
# constraint.sdc  Decoder flow constraints
# ============================================================================

# scan_en stays free in the flow, so scan shift paths get hold repair as well
set ::scan_en_free 1
source constraints/cmp_decoder_func.sdc
