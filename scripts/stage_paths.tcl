# ============================================================================
# stage_paths.tcl  Worst setup paths by class on a stage database
# ============================================================================
# PATHS_STAGE names the database (3_3_place or 5_1_global_route), PATHS_DIR
# the folder for the reports. Setup at SS on the stage's own estimates.

source flow/flow.tcl

set stage      $::env(PATHS_STAGE)
set report_dir $::env(PATHS_DIR)

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

if {![file exists $build_dir/$stage.odb]} {
    fail "no database $build_dir/$stage.odb"
}
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

# Before the tree, clocks are ideal and ports count from the clock edge.
# Once the tree is built, the constraints are read with it.
switch $stage {
    3_3_place {
        load_stage $stage
        estimate_parasitics -placement
    }
    5_1_global_route {
        load_stage $stage {SS FF}
        estimate_parasitics -global_routing
        read_built_constraints
        estimate_parasitics -global_routing
    }
    default {
        fail "stage $stage is neither 3_3_place nor 5_1_global_route"
    }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] != 8} {
    fail "[llength $srams] SRAMs in $stage, not 8"
}
set hold_registers [get_cells u_hold_ctrl.hold_*_q*]
if {[llength $hold_registers] == 0} {
    fail "no hold registers u_hold_ctrl.hold_*_q* in $stage"
}

# Each path goes into the first class that it falls in; datapath takes the
# rest, register to register inside the core.
proc path_class {path} {
    set start [$path startpoint]
    set end   [$path endpoint]
    if {[$start is_top_level_port]} {
        return "input port"
    }
    if {[$end is_top_level_port]} {
        return "output port"
    }
    set start_cell [get_full_name [$start instance]]
    set end_cell   [get_full_name [$end instance]]
    if {[lsearch -exact $::srams $start_cell] >= 0} {
        return "SRAM output"
    }
    if {[lsearch -exact $::srams $end_cell] >= 0} {
        return "SRAM input"
    }
    if {[string match u_hold_ctrl.hold_*_q* $start_cell]} {
        return "hold fan-out"
    }
    switch [get_property $end lib_pin_name] {
        SI      { return "scan input" }
        ENA     { return "clock gate" }
        default { return datapath }
    }
}

# ----------------------------------------------------------------------------
# Worst endpoints by class
# ----------------------------------------------------------------------------

set endpoint_count 5000
set paths [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 \
               -sort_by_slack]
if {[llength $paths] == 0} {
    fail "no setup paths in $stage"
}

set worst   [dict create]
set failing [dict create]
foreach path $paths {
    set class [path_class $path]
    set slack [$path slack]
    if {![dict exists $worst $class]} {
        dict set worst $class $path
    }
    if {$slack < 0} {
        dict incr failing $class
    }
}

set table [open $report_dir/classes.txt w]
set line [format "%-13s %10s %8s  %s" class "slack ps" failing "worst path"]
puts $line
puts $table $line
foreach class {datapath "SRAM output" "SRAM input" "hold fan-out" "input port" "output port" "scan input" "clock gate"} {
    if {![dict exists $worst $class]} {
        set line [format "%-13s %10s %8s  %s" $class - 0 "none among the $endpoint_count worst endpoints"]
    } else {
        set path [dict get $worst $class]
        set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
        set line [format "%-13s %10.1f %8d  %s -> %s" $class [expr {[$path slack] * 1e12}] $count \
                      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        report_checks -path_delay max -from [$path startpoint] -to [$path endpoint] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
            > $report_dir/[string map {" " _ - _} $class].rpt
    }
    puts $line
    puts $table $line
}
close $table

puts [format "Setup at SS on %s: WNS %.1f ps, TNS %.1f ps" $stage \
          [worst_slack -max] [total_negative_slack -max]]
