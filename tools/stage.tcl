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
}

check_run [dict get $stage_checks $stage]
source flow/$stage.tcl
