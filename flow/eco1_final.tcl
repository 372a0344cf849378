# ============================================================================
# eco1_final.tcl  ECO 1 final database, DEF, netlist and reports
# ============================================================================

source flow/flow.tcl
load_stage eco1_2_route {SS FF}

global_connect
check_placement -verbose

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so every file is written first.
save_stage 6_final
write_def     $build_dir/6_final.def
# The netlist leaves out fill and taps, which have no signal pins.
write_verilog -remove_cells [concat $filler_masters FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R $tap_master] \
    $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Final reports at SS and FF
# ----------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/final_drc.rpt
puts "Antenna violations: [check_antennas -report_file $report_dir/antennas_final.rpt]"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_built_constraints

report_corner_clocks {SS FF}
report_corner_slack {SS FF}
report_checks -path_delay max -group_count 10 -format end > $report_dir/final_setup_endpoints.rpt
report_checks -path_delay min -group_count 10 -format end > $report_dir/final_hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} > $report_dir/final_setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt

# The scan_en tree is constant under both modes' constraints; its limits are
# reported with the constant lifted, as sign-off judges them.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $report_dir/final_drv_scan_en.rpt
read_built_constraints
report_design_area

# ----------------------------------------------------------------------------
# Leakage at SS, 100 C
# ----------------------------------------------------------------------------

# The product's leakage budget is set hot. Leakage needs no activity, so the
# inputs are held still for this report.
set_power_activity -input -activity 0
set groups [sta::design_power [sta::find_corner SS]]
set cell_leakage [expr {[lindex $groups 6] + [lindex $groups 10] + [lindex $groups 14]}]
puts [format "Leakage at SS, 100 C: standard cells %.3f mW, SRAM views %.3f mW" \
          [expr {1e3 * $cell_leakage}] [expr {1e3 * [lindex $groups 18]}]]
