# ============================================================================
# picture.tcl  Layout picture of a placed or routed DEF
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach library {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${library}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeram7_2048x39 fakeram7_64x256} {
    read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires hide the floorplan at this scale.
save_image -resolution 0.4 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
