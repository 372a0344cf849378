# ============================================================================
# settings_eco1.tcl  Stage settings of ECO 1's configuration
# ============================================================================
# Read by synthesis and by every layout stage after the clock file. ECO 1's
# configuration takes the base's settings but for the scan order, the SRAM
# clock buffers and the routed rounds, where it takes the speed grade's.

source [file join [file dirname [info script]] settings_1060.tcl]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain keeps the registers of one clock gate together in its band, so
# that most scan links join two registers on one gated clock and need no
# hold buffer. In the grade this cut the hold buffers from 8,633 to 6,071.
set scan_order clock_gate

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clock buffers stand at their own clock pins, so that those of
# neighbouring SRAMs do not meet on one register, as they did in the grade.
set sram_buffer_site clock_pin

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
