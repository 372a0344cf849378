# ============================================================================
# eco.tcl  Timing repair round on the routed database
# ============================================================================

source flow/flow.tcl
load_stage 5_3_fill {SS FF}

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
read_built_constraints

puts "Before the round"
report_corner_slack {SS FF}

set failing 0
foreach corner {SS FF} {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        set failing 1
    }
}

# Extraction drops the router's patches, so a round with nothing to mend
# passes the routed database on unchanged.
if {!$failing} {
    puts "ECO round: setup and hold are met at SS and FF, no change"
    file copy -force $build_dir/5_3_fill.odb $build_dir/5_4_eco.odb
    file mtime $build_dir/5_4_eco.odb [clock seconds]
    return
}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# Each cell's master and place, to find the nets whose pins change.
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

remove_fillers
set before [cell_places]

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Nets on new, resized or moved cells lose their wires and are routed again.
set changed {}
dict for {name place} [cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO round: [dict size $changed] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $report_dir/eco_drc.rpt

filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 5_4_eco

extract_parasitics -for_timing -ext_model_file $rules
read_built_constraints

puts "After the round"
report_corner_slack {SS FF}
