# ============================================================================
# eco1_route.tcl  Routes the nets that the ECO 1 patch touched
# ============================================================================

source flow/flow.tcl
load_stage eco1_1_patch {SS FF}

set block [ord::get_db_block]

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

# Every net that gained a pin has a new cell on it. The router updates only
# the nets edited inside its session, so each new cell is moved one site
# aside and back there. A net that only gained pins kept its wires, and the
# router adds the branches to them, so the port paths among them keep their
# delays. The nets that lost a pin lost their wires in the patch stage.
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        lappend new_cells $inst
    }
}

set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

set channel [open $build_dir/eco1_left_nets.txt]
set left {}
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name [$block findNet $name]
    dict set left $name [$block findNet $name]
}
close $channel

# The long wires between the solver and the register block pass among the
# output registers, and get six times the spacing, or their coupling slows
# the output paths of the timing models.
create_ndr -name eco1_spaced -spacing {M1:Pad *6} -width {M1:Pad *1}
foreach name [dict keys $touched] {
    if {[regexp {^eco1_(gain_[0-9]+|word1[34])_net$} $name]} {
        assign_ndr -ndr eco1_spaced -net $name
    }
}

global_route -start_incremental

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setLocation $x $y
}

puts "ECO 1: [dict size $touched] nets routed, [dict size $left] of them anew, on [llength $new_cells] new cells"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $report_dir/eco1_drc.rpt

set unrouted {}
foreach net [dict values $touched] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "ECO 1: [llength $unrouted] patched nets have no wires: [lrange $unrouted 0 9]"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The threshold swap put RVT cells into the rows, so the fill has RVT
# fillers too.
set eco_filler_masters [concat $filler_masters FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R]
filler_placement $eco_filler_masters
global_connect
check_placement -verbose

save_stage eco1_2_route

# ----------------------------------------------------------------------------
# Timing after routing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_built_constraints
report_corner_slack {SS FF}
