# ============================================================================
# stage.tcl  laypnr hook that runs one layout stage under its checks
# ============================================================================
# Run as: laypnr --no-guess -exit tools/stage.tcl, with LAYOUT_STAGE naming a
# script in flow/. Under --no-guess a constraint that matches nothing stops
# the run, and the run ends failed if a check named here fails.

set stage $::env(LAYOUT_STAGE)

set stage_checks {
    floorplan     {clocked timed}
    pins          {clocked timed}
    taps          {clocked timed}
    pdn           {clocked timed power_grid}
    scan_swap     {clocked timed power_grid}
    global_place  {clocked timed}
    scan_stitch   {clocked timed}
    place         {clocked timed power_grid placement}
    cts           {clocked timed power_grid placement}
    cts_repair    {clocked timed power_grid placement}
    global_route  {clocked timed power_grid placement}
    detail_route  {clocked timed power_grid placement routed route_violations antennas}
    fill          {clocked timed power_grid placement routed route_violations antennas}
    eco           {clocked timed power_grid placement routed route_violations antennas}
    recover       {clocked timed power_grid placement routed route_violations antennas}
    swap          {clocked timed power_grid placement routed route_violations antennas}
    final         {clocked timed power_grid placement routed route_violations antennas}
}

# From the clock tree on, stages time SS and FF in one session, and the
# checks' own queries name no corner (STA-1556). ASAP7's LEF has no antenna
# rules, which check_antennas reports as an error (ANT-9700), and density
# rules on M5 that the router does not hold (DRT-9890); no fill is drawn.
if {$stage in {floorplan pins taps pdn scan_swap global_place scan_stitch place}} {
    check_run [dict get $stage_checks $stage]
} else {
    check_run -allow {STA-1556 ANT-9700 DRT-9890} [dict get $stage_checks $stage]
}
source flow/$stage.tcl
