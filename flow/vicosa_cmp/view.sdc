# ============================================================================
# view.sdc  Partition constraints for its timing views
# ============================================================================

# Views carry no input driver, and scan_en keeps its arcs for the top's flow
set ::scan_en_free    1
set ::no_port_drivers 1
source constraints/$::env(DESIGN_NAME)_func.sdc
