# ============================================================================
# eco1_models.tcl  Timing model of an ECO stage on placement estimates
# ============================================================================

source flow/flow.tcl

set corner     $::env(VIEW_CORNER)
set stage      $::env(MODEL_STAGE)
set model_file $::env(MODEL_FILE)

# The patched database has open nets until the route stage, which the
# extraction refuses, so the start and the patched database are both timed
# on placement estimates and their models compared with each other.
define_corners $corner
foreach file $lef_files {
    read_lef $file
}
foreach file [corner_liberty_files $corner] {
    read_liberty -corner $corner $file
}
read_db $build_dir/$stage.odb
set constraints constraints/views.sdc
read_sdc $constraints
set_parasitics
estimate_parasitics -placement

read_built_constraints
write_timing_model -corner $corner -library_name ${top}_$corner $model_file
puts "Model of $stage at $corner on placement estimates: $model_file"
