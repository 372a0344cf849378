# ============================================================================
# flow.tcl  Shared settings of the layout stages
# ============================================================================

set top       $::env(TOP)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef

set_thread_count $::env(THREADS)

# Core clock period, which the constraints read, and the stage settings of
# the configuration
source $::env(CLOCK_SDC)
source $::env(FLOW_SETTINGS)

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

# The SRAMs have a typical view only, which serves both corners under the
# constraints' derate. The timer takes a library name once, so the FF corner
# reads a run-time copy under a name of its own.
proc sram_view {master corner} {
    set file $::lib_dir/$master.lib
    if {$corner eq "SS"} {
        return $file
    }
    set copy $::build_dir/views/${master}_$corner.lib
    file mkdir [file dirname $copy]
    set in [open $file]
    set text [read $in]
    close $in
    regsub "library *\\( *$master *\\)" $text "library (${master}_$corner)" text
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

# Liberty files of one corner, SS or FF. RVT cells other than the
# constraints' port driver enter the layout at the threshold swap, after the
# routed database of release 1.0, so the stages up to its ECO round read the
# views that built that release and repeat its layout.
proc corner_liberty_files {corner {with_rvt 1}} {
    set files {}
    foreach vt {LVT SLVT} {
        lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    # The kit's FF view of the simple RVT gates is of another release, whose
    # arcs differ from the SS view's, so those gates are not used.
    if {$with_rvt} {
        lappend files $::lib_dir/asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_OA_RVT_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    }
    foreach master $::macro_masters {
        lappend files [sram_view $master $corner]
    }
    return $files
}

set liberty_files [corner_liberty_files SS 0]

set constraints constraints/func.sdc

# ----------------------------------------------------------------------------
# Layers and rows
# ----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set signal_layers    M2-M7
set clock_layers     M4-M7
set supply_layers    {M8 M9}
set tap_master       TAPCELL_ASAP7_75t_L

# Plain fillers of both thresholds, each beside cells of its own implant.
# Decap cells placed after routing can break spacing to the wires above.
set filler_masters   {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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

# Both corners in one session, for the stages from the clock tree on.
proc read_corner_views {{with_rvt 1}} {
    define_corners SS FF
    foreach file $::lef_files {
        read_lef $file
    }
    foreach corner {SS FF} {
        foreach file [corner_liberty_files $corner $with_rvt] {
            read_liberty -corner $corner $file
        }
    }
}

# Clock wires are estimated on M5, where they mostly run, at about a third
# of the resistance that the platform gives clocks. The platform gives M8
# and M9 no resistance, which stops every report that reaches the grid's
# straps there, so they get the extraction rules' values.
proc set_parasitics {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Reads the views, at SS alone or at both corners, the named stage's
# database and the mission constraints.
proc load_stage {stage {corners SS}} {
    set release_stages {3_3_place 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route 5_3_fill}
    if {$corners eq "SS"} {
        read_views
    } else {
        read_corner_views [expr {$stage ni $release_stages}]
    }
    read_db $::build_dir/$stage.odb
    read_sdc $::constraints
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_parasitics
}

# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again with the
# tree marked as built, on estimated or extracted wires.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    uplevel #0 [list source $::constraints]
    set_propagated_clock [all_clocks]
}

# Cells and nets between each port and the registers next to it, and those
# registers, as three dicts keyed by name. They carry the timing models' port
# arcs. scan_en is held in the mission constraints and has no arc, and its
# tree reaches every register.
proc port_paths {} {
    set cells     {}
    set nets      {}
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(SDFH|DFFH|ICG|fakeram)} [[$inst getMaster] getName]]} {
                    dict set registers [$inst getName] $inst
                    continue
                }
                dict set cells [$inst getName] $inst
                foreach other [$inst getITerms] {
                    if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    list $cells $nets $registers
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_corner_slack {corners} {
    foreach corner $corners {
        puts [format "Slack at %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
                  [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                  [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

proc report_corner_clocks {corners} {
    foreach corner $corners {
        puts "Clocks at $corner"
        report_clock_skew -corner $corner
        report_clock_latency -corner $corner
    }
}
