# ============================================================================
# floorplan.tcl  Outline, tracks, macros and keep-outs
# ============================================================================

source flow/flow.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $top
read_sdc $constraints
set_dont_use $dont_use_cells
set_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------

# Every endpoint must be timed before the layout starts.
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "check_setup finds gaps in $constraints"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Outline frozen with the RTL. The specification's floorplan section derives
# it from the synthesized area at 53% and 1.6:1; the margin is a whole number
# of rows, sites and M4 tracks.
set core_width   306.72
set core_height  191.70
set core_margin  2.16
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
          $core_width $core_height $die_width $die_height]
puts [format "Floorplan: starting utilization %.2f%%" [expr {100.0 * $start_utilization}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Tracks start a quarter pitch in. M2 follows the rows: seven tracks a row,
# the outer ones a wider step from the rails.
set previous {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name   [$layer getName]
    set pitch  [um [$layer getPitch]]
    set offset [expr {$pitch / 4}]
    if {$previous eq ""} {
        set previous [list $pitch $offset]
    }
    lassign $previous cross_pitch cross_offset
    if {$name eq "M2"} {
        set rail_step 0.045
        for {set track 0} {$track < 7} {incr track} {
            set y [expr {$track == 6 ? $row_height : $rail_step + $track * $pitch}]
            make_tracks M2 -x_pitch $cross_pitch -x_offset $cross_offset \
                           -y_pitch $row_height  -y_offset $y
        }
    } elseif {[$layer getDirection] eq "HORIZONTAL"} {
        make_tracks $name -x_pitch $cross_pitch -x_offset $cross_offset \
                          -y_pitch $pitch       -y_offset $offset
    } else {
        make_tracks $name -x_pitch $pitch       -x_offset $offset \
                          -y_pitch $cross_pitch -y_offset $cross_offset
    }
    set previous [list $pitch $offset]
}


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Origins go on the M4 track pitch, so macro pins meet the tracks. Macros
# that stand back to back keep M4's spacing to wide metal between their
# obstructions, which cover them whole.
set macro_grid    [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set macro_spacing 0.072

proc grid_down {value} { expr {floor($value / $::macro_grid + 1e-6) * $::macro_grid} }
proc grid_up   {value} { expr {ceil($value / $::macro_grid - 1e-6) * $::macro_grid} }

proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign [size_of $inst] width height
    return [expr {$x + $width}]
}

set tone_buffers [macros_of fakeram7_2048x39]
set chan_banks   [macros_of fakeram7_256x256]
set grid_memory  [macros_of fakeram7_64x256]
if {[llength $tone_buffers] != 3 || [llength $chan_banks] != 4 || [llength $grid_memory] != 1} {
    error "expected 3 tone buffers, 4 channel banks and 1 grid memory"
}

# Channels and the APB corner in um
set buffer_channel  10.0
set buffer_gap      6.0
set bank_channel    14.0
set apb_corner      30.0

# tone buffers on the west edge, the first two facing one channel
lassign [size_of [lindex $tone_buffers 0]] buffer_width buffer_height
set y [grid_down [expr {$core_top - $buffer_height}]]
set x [grid_up $core_left]
set x [place [lindex $tone_buffers 0] $x $y MY]
set x [place [lindex $tone_buffers 1] [grid_up [expr {$x + $buffer_channel}]] $y R0]
set x [place [lindex $tone_buffers 2] [grid_up [expr {$x + $macro_spacing}]] $y MY]
set buffer_bottom $y
set buffer_right  $x

# channel banks along the north edge, in pairs facing one channel
lassign [size_of [lindex $chan_banks 0]] bank_width bank_height
set y [grid_down [expr {$core_top - $bank_height}]]
set x [grid_up [expr {$buffer_right + $buffer_gap}]]
set bank_left $x
foreach {first second} $chan_banks {
    set x [place $first $x $y MY]
    set x [place $second [grid_up [expr {$x + $bank_channel}]] $y R0]
    set x [grid_up [expr {$x + $macro_spacing}]]
}
set bank_bottom $y
set bank_right  $x

# grid memory on the east edge under the APB corner, pins west
lassign [size_of $grid_memory] grid_width grid_height
set x [grid_down [expr {$core_right - $grid_width}]]
set y [grid_down [expr {$core_top - $apb_corner - $grid_height}]]
place $grid_memory $x $y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The gap between the third tone buffer and the first bank carries the
# buffer's pins and no rows.
odb::dbBlockage_create $block \
    [expr {round($buffer_right * $dbu)}] [expr {round($bank_bottom * $dbu)}] \
    [expr {round($bank_left * $dbu)}]    [expr {round($core_top * $dbu)}]

save_stage 2_1_floorplan
