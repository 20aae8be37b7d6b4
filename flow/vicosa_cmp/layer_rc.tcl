# ============================================================================
# layer_rc.tcl  M8 and M9 resistance for drop analysis
# ============================================================================

# The platform gives the mesh layers no resistance, which stops the drop
# analysis (PSM-0021). Values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
