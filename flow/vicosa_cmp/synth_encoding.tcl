# ============================================================================
# synth_encoding.tcl  Keep the RTL encoding of state registers
# ============================================================================

# The FSM pass recoded the merge's two-bit round-robin pointer as one-hot
# and folded the grant registers into it, after which the final netlist
# could no longer be compared with the RTL register by register. Every
# register keeps the encoding that the RTL gives it.
setattr -set fsm_encoding {"none"} w:*
