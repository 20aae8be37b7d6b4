# ============================================================================
# port_drivers.sdc  Input drivers for every level
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
