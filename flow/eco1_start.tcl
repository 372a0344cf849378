# ============================================================================
# eco1_start.tcl  ECO 1 start: swapped database of release 1.1 without fill
# ============================================================================

source flow/flow.tcl

# The routed database of release 1.1 after the threshold swap, from the
# base build
read_corner_views
read_db $::env(BASE_BUILD)/5_6_swap.odb
read_sdc $constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_parasitics

# The patch needs free sites, and the sign-off compares the final layout
# with this start, so the fill goes here and comes back after routing.
remove_fillers
check_placement -verbose

save_stage eco1_0_start
write_def $build_dir/eco1_0_start.def
write_verilog -remove_cells [concat $filler_masters $tap_master] $build_dir/eco1_0_start.v
