# ============================================================================
# taps.tcl  Row cuts round the macros and well taps
# ============================================================================

source flow/flow.tcl
load_stage 2_2_pins

# Rows keep 2 um from macro edges, for pin access. Row pieces narrower than
# 3 um, as in the buffer's 6 um gap, are dropped. The tap step keeps every
# cell within 25 um of a tap in its row, inside the kit's 30 um; end taps
# serve the short channel rows.
set macro_halo    2.0
set row_min_width 3.0
set tap_distance  25.0

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

save_stage 2_3_taps
