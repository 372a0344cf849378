# ============================================================================
# place.tcl  Design repair, detailed placement and placed timing
# ============================================================================

source flow/flow.tcl
load_stage 3_2_scan_stitch

# Every port gets its own buffer, scan ports included now that they are wired.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Placed timing at SS, ideal clocks
# ----------------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_count 10 -format end > $report_dir/place_endpoints.rpt
report_checks -path_delay max -group_count 10 -fields {slew cap fanout} > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area

save_stage 3_3_place
write_def     $build_dir/3_3_place.def
write_verilog $build_dir/3_3_place.v
