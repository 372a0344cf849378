# ============================================================================
# fill.tcl  Filler cells in every row
# ============================================================================

source flow/flow.tcl
load_stage 5_2_detail_route {SS FF}

# Taps stay where they are.
filler_placement $filler_masters
global_connect

check_placement -verbose

save_stage 5_3_fill
