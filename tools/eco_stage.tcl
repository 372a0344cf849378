# ============================================================================
# eco_stage.tcl  laypnr hook that runs one ECO stage under its checks
# ============================================================================
# Run as: laypnr --no-guess -exit tools/eco_stage.tcl, with LAYOUT_STAGE
# naming a script in flow/. The base stages keep tools/stage.tcl, so that
# their signatures, and the base layout, do not change with an ECO.

set stage $::env(LAYOUT_STAGE)

# The patch stage leaves its new nets unrouted for the route stage.
set stage_checks {
    eco1_start    {clocked timed power_grid placement routed route_violations antennas}
    eco1_patch    {clocked timed power_grid placement}
    eco1_route    {clocked timed power_grid placement routed route_violations antennas}
    eco1_final    {clocked timed power_grid placement routed route_violations antennas}
}

# As for the base stages from the clock tree on: SS and FF in one session,
# no antenna rules in the LEF, and M5 density rules that the router does
# not hold.
check_run -allow {STA-1556 ANT-9700 DRT-9890} [dict get $stage_checks $stage]
source flow/$stage.tcl
