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
set strap_pitch     25.0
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

# Two pairs cross every macro, at a quarter and three quarters of its width,
# so the M8 straps over it have an M9 strap of their net at each end.
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach share {0.25 0.75} {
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

define_pdn_grid -name core -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach x $pairs {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset [expr {$x - $pair_width / 2 - $core_left}] -number_of_straps 1 \
        -extend_to_boundary
}

# The cut pitch keeps the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M8 straps stand over the macros only. Over rows they would cut the rails
# of the other net off from every M9 via stack that passes through them.
define_pdn_grid -macro -name macros -cells $macro_masters -starts_with POWER
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_4_pdn
write_def $build_dir/2_4_pdn.def
