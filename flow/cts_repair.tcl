# ============================================================================
# cts_repair.tcl  Port budgets on the built tree, setup and hold repair
# ============================================================================

source flow/flow.tcl
load_stage 4_1_cts {SS FF}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
read_built_constraints
estimate_parasitics -placement

puts "Before repair"
report_corner_slack {SS FF}

# ----------------------------------------------------------------------------
# Slew and load limits
# ----------------------------------------------------------------------------

# scan_en is constant in both modes' constraints, so its tree has no slew
# for the timer, yet sign-off holds it to the slew limit. The repair runs with
# the constant lifted.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $tree_slew_margin
read_built_constraints

# ----------------------------------------------------------------------------
# Setup, then hold at SS and FF
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports at SS and FF
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

report_corner_clocks {SS FF}
report_corner_slack {SS FF}
report_checks -path_delay max -group_count 10 -format end > $report_dir/cts_setup_endpoints.rpt
report_checks -path_delay min -group_count 10 -format end > $report_dir/cts_hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} > $report_dir/cts_setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt
report_design_area

save_stage 4_2_cts_repair
