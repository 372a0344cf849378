# ============================================================================
# settings_1060.tcl  Stage settings of the 1.06 GHz block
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

# The released chains follow placement alone (location). The other order,
# clock_gate, keeps the registers of each clock gate together in their band.
set scan_order location

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Skew is bounded below the 40 ps target, to leave room for routing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer   BUFx12_ASAP7_75t_L
set max_skew      15

# Each SRAM clock buffer stands at the register on its leaf nearest to the
# SRAM's clock pin (nearest_sink) or at the clock pin itself (clock_pin).
set sram_buffer_site nearest_sink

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

# The ECO round mends what routing left; the recovery round repairs hold to
# the 10 ps that flat timing in the chip takes from the block, and leaves the
# port paths, which carry the released models' arcs, as they are.
set eco_hold_margin     5
set recover_hold_margin 10
set recover_port_paths  keep

# Threshold swap: setup slack a cell needs to move one threshold up, and the
# hold slack that its registers keep.
set swap_floors     {SL L 40.0 L R 100.0}
set swap_hold_floor 10.0
