# ============================================================================
# timing_no_view.sed  Scan flops without a timing view
# ============================================================================
s/^no_view 0 {}$/no_view 7422 {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx4_ASAP7_75t_R SDFHx3_ASAP7_75t_R}/
