# ============================================================================
# detail_route.tcl  Detailed routing of the signal and clock nets
# ============================================================================

source flow/flow.tcl
load_stage 5_1_global_route {SS FF}

estimate_parasitics -global_routing
read_built_constraints
estimate_parasitics -global_routing

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Signals and clocks stay on M2 to M7, reaching cell pins on M1. M8 and M9
# belong to the power grid.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $report_dir/route_drc.rpt

set antenna_count [check_antennas -report_file $report_dir/antennas_routed.rpt]
puts "Antenna violations after routing: $antenna_count"
set wiring_faults [check_wiring]
puts "Wiring faults after routing: $wiring_faults"

# Extraction drops the router's patches, so the database is written first.
save_stage 5_2_detail_route

# ----------------------------------------------------------------------------
# Routed timing at SS and FF
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_built_constraints

report_corner_clocks {SS FF}
report_corner_slack {SS FF}
report_checks -path_delay max -group_count 10 -format end > $report_dir/route_setup_endpoints.rpt
report_checks -path_delay min -group_count 10 -format end > $report_dir/route_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt
