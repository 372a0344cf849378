# ============================================================================
# pdn.tcl  Power grid from M1 rails to M9 straps
# ============================================================================

source flow/flow.tcl
load_stage 2_3_taps

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M9 strap pairs
# ----------------------------------------------------------------------------

set core       [$block getCoreArea]
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]

# Strap sizes in um. Pairs stand at most a strap pitch apart over the logic.
set strap_width     1.6
set strap_spacing   1.6
set strap_pitch     20.0
set pair_width      [expr {2 * $strap_width + $strap_spacing}]
set pair_clearance  [expr {$pair_width + 2.0}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set macro_boxes [lsort -real -index 0 $macro_boxes]

proc rows_between {left right bottom top} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] >= $left && [um [$box xMax]] <= $right
            && [um [$box yMin]] >= $bottom && [um [$box yMax]] <= $top} {
            return 1
        }
    }
    return 0
}

proc clear_of {x centres} {
    foreach centre $centres {
        if {abs($x - $centre) < $::pair_clearance} {
            return 0
        }
    }
    return 1
}

# Rows in a channel between two macros join the grid only under M9, so each
# such channel gets a pair on its centre line.
set pairs {}
foreach left_box $macro_boxes {
    lassign $left_box left_x0 left_y0 left_x1 left_y1
    set nearest {}
    foreach right_box $macro_boxes {
        lassign $right_box right_x0 right_y0 right_x1 right_y1
        if {$right_x0 < $left_x1 || $right_y0 >= $left_y1 || $right_y1 <= $left_y0} continue
        if {$nearest eq "" || $right_x0 < [lindex $nearest 0]} {
            set nearest $right_box
        }
    }
    if {$nearest eq ""} continue
    lassign $nearest right_x0 right_y0 right_x1 right_y1
    if {[rows_between $left_x1 $right_x0 [expr {max($left_y0, $right_y0)}] [expr {min($left_y1, $right_y1)}]]} {
        lappend pairs [expr {($left_x1 + $right_x0) / 2}]
    }
}
set channel_count [llength $pairs]

# Up to four pairs cross every macro, so that a bump of either net above it
# has a strap of its net within reach and the macro's current leaves on
# several straps.
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach share {0.125 0.375 0.625 0.875} {
        set x [expr {$x0 + $share * ($x1 - $x0)}]
        if {[clear_of $x $pairs]} {
            lappend pairs $x
        }
    }
}

# Gaps wider than a strap pitch are filled evenly; the core edges count as
# half a pitch out.
set pairs [lsort -real $pairs]
set fixed $pairs
set edges [concat [expr {$core_left - $strap_pitch / 2}] $fixed [expr {$core_right + $strap_pitch / 2}]]
foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
    set count [expr {int(ceil(($b - $a) / $strap_pitch)) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$a + $k * ($b - $a) / ($count + 1)}]
        set x [expr {min(max($x, $core_left + $pair_width), $core_right - $pair_width)}]
        if {[clear_of $x $pairs]} {
            lappend pairs $x
        }
    }
}
set pairs [lsort -real $pairs]
puts "Power grid: $channel_count channel pairs, [llength $pairs] M9 pairs in all"

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# An offset places the centre line of a grid's first strap.
foreach x $pairs {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset [expr {$x - $pair_width / 2 + $strap_width / 2 - $core_left}] \
        -number_of_straps 1 \
        -extend_to_boundary
}

# The cut pitch keeps the V6 and V8 arrays at the deck's spacing. Four
# columns keep each stack's M5 and M7 landings (0.37 um) under the 480 and
# 640 nm maximum widths and off the widths that the deck forbids, the
# multiples of 48 and 64 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# ----------------------------------------------------------------------------
# M8 mesh
# ----------------------------------------------------------------------------

# Each M8 strap is centred on a rail of its own net and is narrow enough to
# clear the rails of the other net on either side, so every rail keeps its
# via stacks to M9. Straps of one net stand three rails apart.
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set mesh_width  0.36
set mesh_pitch  [expr {6 * $row_height}]
set mesh_offset $row_height

if {[[lindex [$block getRows] 0] getOrient] ne "R0"} {
    error "pdn: the first row must be R0, with its VDD rail at the top"
}

define_pdn_grid -name mesh -starts_with POWER
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -spacing [expr {3 * $row_height - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The mesh continues over every macro on the same tracks, so each macro has a
# grid of its own whose offset puts the straps back on the rows' pitch.
set mesh_start [expr {[um [$core yMin]] + $mesh_offset}]
set index      0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_bottom [um [[$inst getBBox] yMin]]
    set offset       [expr {fmod($mesh_start - $macro_bottom + 1000 * $mesh_pitch, $mesh_pitch)}]
    define_pdn_grid -macro -name macro_$index -instances [$inst getName] -starts_with POWER -halo {0 0 0 0}
    add_pdn_stripe -grid macro_$index -layer M8 -width $mesh_width \
        -spacing [expr {3 * $row_height - $mesh_width}] -pitch $mesh_pitch -offset $offset
    add_pdn_connect -grid macro_$index -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
    add_pdn_connect -grid macro_$index -layers {M8 M9} -cut_pitch 0.114
    incr index
}

# Straps are kept whole, so that the mesh reaches every macro edge.
pdngen -skip_trim -failed_via_report $build_dir/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Stack cuts under the mesh
# ----------------------------------------------------------------------------

# Where a stack from a rail or a macro pin rises through a mesh strap of its
# net, its V8 cuts fall between the mesh's own V8 array and break the cut
# spacing. The stack's cuts are removed there, and the stack joins M9 through
# the mesh strap that it lands on.
set removed_cuts 0
foreach name {VDD VSS} {
    set mesh_vias  [dict create]
    set stack_vias {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M9"} continue
            if {[$box getDY] >= [expr {int($mesh_width * $dbu)}]} {
                dict lappend mesh_vias [$box xCenter] [list [$box yMin] [$box yMax]]
            } else {
                lappend stack_vias $box
            }
        }
    }
    foreach box $stack_vias {
        if {![dict exists $mesh_vias [$box xCenter]]} continue
        foreach span [dict get $mesh_vias [$box xCenter]] {
            if {[$box yCenter] > [lindex $span 0] && [$box yCenter] < [lindex $span 1]} {
                odb::dbSBox_destroy $box
                incr removed_cuts
                break
            }
        }
    }
}
puts "Power grid: V8 cuts of $removed_cuts stacks left to the mesh"

# ----------------------------------------------------------------------------
# Mesh joints at macro edges
# ----------------------------------------------------------------------------

# The core and macro grids leave a spacing gap where their M8 straps meet on
# one track. Each gap is filled, so current crosses from the logic to the
# macros and between macros on M8.
set m8          [[ord::get_db_tech] findLayer M8]
set joint_limit [expr {int(0.2 * $dbu)}]
set joints      0
foreach name {VDD VSS} {
    set net    [$block findNet $name]
    set tracks [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE"} continue
            dict lappend tracks "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
        }
    }
    set swire [lindex [$net getSWires] 0]
    dict for {span pieces} $tracks {
        lassign $span y0 y1
        set pieces [lsort -integer -index 0 $pieces]
        foreach left [lrange $pieces 0 end-1] right [lrange $pieces 1 end] {
            set gap [expr {[lindex $right 0] - [lindex $left 1]}]
            if {$gap > 0 && $gap <= $joint_limit} {
                odb::dbSBox_create $swire $m8 [lindex $left 1] $y0 [lindex $right 0] $y1 STRIPE
                incr joints
            }
        }
    }
}
puts "Power grid: $joints M8 joints at macro edges"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_4_pdn
write_def $build_dir/2_4_pdn.def
