# ============================================================================
# global_route.tcl  Global routing, congestion, antennas and routed timing
# ============================================================================

source flow/flow.tcl
load_stage 4_2_cts_repair {SS FF}

estimate_parasitics -placement
read_built_constraints

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A quarter of each layer is held back for the detailed router's vias and
# pin access, as the platform does. A few hundred edges of the 0.57 um
# gcells still reach into that reserve next to dense pins; the route fails
# only where an edge has no free track left.
set_global_routing_layer_adjustment M2-M7 0.25
set congestion_rounds 100

global_route -congestion_iterations $congestion_rounds \
    -congestion_report_file $report_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules and no diode cell, so the
# check comes out clean and says so. Should it not, bridges mend it.
set antenna_count [check_antennas -report_file $report_dir/antennas_global.rpt]
puts "Antenna violations on global routes: $antenna_count"
if {$antenna_count > 0} {
    repair_antennas -jumper_only
}

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

puts "Before repair"
report_corner_slack {SS FF}

# Repair moves and adds cells, so their routes are updated at its end. The
# scan_en tree is repaired with its constant lifted, as after the clock tree.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $route_slew_margin
read_built_constraints
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing

report_corner_clocks {SS FF}
report_corner_slack {SS FF}
report_checks -path_delay max -group_count 10 -format end > $report_dir/groute_setup_endpoints.rpt
report_checks -path_delay min -group_count 10 -format end > $report_dir/groute_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute_drv.rpt
report_design_area

save_stage 5_1_global_route
