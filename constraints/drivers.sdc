# ============================================================================
# drivers.sdc : driving cell on every input port
# ============================================================================

# Timing views leave this file out (SDC_NO_DRIVERS=1), because a view that
# counts the clock port's driving cell into every arc looks better on hold at
# the next level than the flat design is.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
