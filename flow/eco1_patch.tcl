# ============================================================================
# eco1_patch.tcl  ECO 1 cells and connections, placed beside their logic
# ============================================================================

source flow/flow.tcl
load_stage eco1_0_start {SS FF}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# A new cell starts at the mean of the cells it serves; legalization then
# takes the nearest free sites.
proc eco_cell {name master near pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO 1: cannot make $name of $master"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    set x 0
    set y 0
    foreach other $near {
        set box [[$::block findInst $other] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
    $inst setPlacementStatus PLACED
}

# The net that a pin leaves is kept, for its wires and for the route stage.
proc eco_move_pin {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    lappend ::left_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $net]
}
set left_nets {}

set base_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend base_cells $inst
    }
}

source $build_dir/eco1_patch_cells.tcl
global_connect

# A net that lost a pin loses its wires, which still reach that pin. A net
# that only gained pins keeps them, and the route stage adds its branches.
set left_nets [lsort -unique $left_nets]
foreach name $left_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Every base cell is locked, so legalization moves only the new ones.
foreach inst $base_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $base_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set new_cells [lmap inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} continue
    set inst
}]
puts "ECO 1: [llength $new_cells] cells placed"

save_stage eco1_1_patch
set channel [open $build_dir/eco1_left_nets.txt w]
puts $channel [join $left_nets \n]
close $channel

# ----------------------------------------------------------------------------
# Timing on the patched placement
# ----------------------------------------------------------------------------

# Routed nets keep their extracted wires here only as estimates, so this
# is a first look; the routed stage reports the figures.
estimate_parasitics -placement
read_built_constraints
report_corner_slack {SS FF}
