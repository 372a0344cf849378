# ============================================================================
# settings_1200.tcl  Stage settings of the 1.2 GHz speed grade
# ============================================================================
# Read by synthesis and by every layout stage after the clock file.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQN and the flow swaps them to
# SDFHx1. Scan flops come only from the flow, clock gates only from the RTL
# and the gating, and SLVT only from the layout's repair, which uses it
# sparingly.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICGx2* ICGx3* ICGx4*
                    ICGx5* ICGx6* ICGx8* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Layout cells
# ----------------------------------------------------------------------------

# Repair takes LVT and SLVT, never tiny or RVT cells; scan flops come only
# from the flop swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* SDFL* ICG*}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The macros take most of the core, so the logic gets a target well above
# its share of the free rows and stays close to its pins.
set placement_density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain keeps the registers of one clock gate together in its band
# (clock_gate), so that most scan links join two registers on one gated
# clock and need no hold buffer. The base follows placement alone (location).
set scan_order clock_gate

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Skew is bounded below the 40 ps target, to leave room for routing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer   BUFx12_ASAP7_75t_L
set max_skew      15

# The SRAM clock buffers stand at their own clock pins. At the nearest sink,
# those of chan_bank0, chan_bank1 and tone_buf2 met on one register at the
# top of the channel between the first two banks, and the drop there passed
# 2% of VSS in run P18.
set sram_buffer_site clock_pin

# ----------------------------------------------------------------------------
# Repair after the tree and at global route
# ----------------------------------------------------------------------------

# Hold keeps a few ps in hand for the difference between estimated and
# extracted wires, and slew a margin for the routes to come.
set tree_slew_margin   20
set tree_setup_margin  0
set tree_hold_margin   5
set route_slew_margin  10
set route_setup_margin 0
set route_hold_margin  5

# ----------------------------------------------------------------------------
# Routed rounds
# ----------------------------------------------------------------------------

# The recovery round repairs hold to 12 ps, port paths included, as the
# chip times the grade on its own models. Sign-off read the worst hold 1.3 ps
# below the round's own figure in run P18 (scan_in[0] into a port register).
set eco_hold_margin     5
set recover_hold_margin 12
set recover_port_paths  repair

# Threshold swap: setup slack a cell needs to move one threshold up, and the
# hold slack that its registers keep.
set swap_floors     {SL L 40.0 L R 100.0}
set swap_hold_floor 12.0
