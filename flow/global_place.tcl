# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/flow.tcl
load_stage 2_5_scan_swap

global_placement -timing_driven -density $placement_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
