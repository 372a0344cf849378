# ============================================================================
# settings_eco1.tcl  Stage settings of ECO 1's configuration
# ============================================================================
# Read by synthesis and by every layout stage after the clock file. ECO 1's
# configuration takes the base's settings but for the routed rounds.

source [file join [file dirname [info script]] settings_1060.tcl]

# ----------------------------------------------------------------------------
# Routed rounds
# ----------------------------------------------------------------------------

# The layout is new, so the chip times it on its own models and its port
# paths are repaired too. Hold is repaired to 12 ps, as for the speed grade,
# whose sign-off read the worst hold 1.3 ps below the round's own figure.
set recover_hold_margin 12
set recover_port_paths  repair
set swap_hold_floor     12.0

# The swap keeps every swapped cell's output slew 10% under the kit's 320 ps
# limit. Without it, buffers that drive the SRAMs' write data across the die
# went to RVT and reached 352 ps.
set swap_slew_limit 288.0
