# ============================================================================
# flow.tcl  Shared settings of the layout stages
# ============================================================================

set top       $::env(TOP)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views at SS
# ----------------------------------------------------------------------------

set macro_masters {fakeram7_256x256 fakeram7_2048x39 fakeram7_64x256}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef \
                    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
foreach master $macro_masters {
    lappend lef_files $lef_dir/$master.lef
}

set liberty_files {}
foreach vt {LVT SLVT} {
    lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                          $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                          $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                          $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                          $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# the constraints' port driver
lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach master $macro_masters {
    lappend liberty_files $lib_dir/$master.lib
}

set constraints constraints/func.sdc

# Repair takes LVT and SLVT, never tiny or RVT cells; scan flops come only
# from the flop swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* SDFL* ICG*}

# ----------------------------------------------------------------------------
# Layers and rows
# ----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set signal_layers    M2-M7
set clock_layers     M4-M7
set supply_layers    {M8 M9}
set tap_master       TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc read_views {} {
    foreach file $::lef_files {
        read_lef $file
    }
    foreach file $::liberty_files {
        read_liberty $file
    }
}

proc set_parasitics {} {
    source $::platform/setRC.tcl
}

# Reads the views, the named stage's database and the mission constraints.
proc load_stage {stage} {
    read_views
    read_db $::build_dir/$stage.odb
    read_sdc $::constraints
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_parasitics
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}
