# ============================================================================
# check_floorplan.tcl  Floorplan, pin, macro and scan targets of a layout
# ============================================================================
# CHECK_DEF names the layout; CHECK_STAGE is floorplan (before the flop swap,
# where utilization is judged) or placed (where the chains are judged).

source flow/flow.tcl

set stage  $::env(CHECK_STAGE)
set failed 0

foreach file $lef_files {
    read_lef $file
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

proc judge {ok what} {
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr ::failed
    }
}

proc rect_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc box_of {object} { rect_um [$object getBBox] }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Targets of the specification
set freeze_utilization 0.529
set utilization_limit  0.54
set target_aspect      1.6
set released_die       {311.04 196.02}
set released_core      {306.72 191.70}
set macro_grid         0.048
set macro_halo         2.0
set buffer_gap         6.0
set bank_channel       14.0
set chain_count        16
set top_signal_layer   7

lassign [rect_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [rect_um [$block getDieArea]]  die_left die_bottom die_right die_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
judge [expr {abs($aspect - $target_aspect) < 0.02}] [format "outline %.2f:1, core %.1f x %.1f um" \
    $aspect [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# The chip places the block by its released outline, which never moves.
proc same_size {size width height} {
    lassign $size released_width released_height
    expr {abs($width - $released_width) < 0.0005 && abs($height - $released_height) < 0.0005}
}
judge [same_size $released_die [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]] \
    [format "die %.2f x %.2f um, released %.2f x %.2f um" [expr {$die_right - $die_left}] \
         [expr {$die_top - $die_bottom}] {*}$released_die]
judge [same_size $released_core [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]] \
    [format "core %.2f x %.2f um, released %.2f x %.2f um" [expr {$core_right - $core_left}] \
         [expr {$core_top - $core_bottom}] {*}$released_core]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getName] ne $tap_master} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
    # The outline was set for 53% at the freeze and stays; a smaller netlist
    # passes, and one that no longer fits the released core fails.
    judge [expr {$utilization <= $utilization_limit}] \
        [format "starting utilization %.2f%% of the released core (%.1f%% at the freeze), at most %.0f%%" \
             [expr {100 * $utilization}] [expr {100 * $freeze_utilization}] [expr {100 * $utilization_limit}]]
} else {
    puts [format "NOTE  utilization after placement %.1f%%" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [lindex [box_of $inst] 0] $inst]
        }
    }
    lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

set tone_buffers [macros_of fakeram7_2048x39]
set chan_banks   [macros_of fakeram7_256x256]
set grid_memory  [macros_of fakeram7_64x256]
judge [expr {[llength $tone_buffers] == 3 && [llength $chan_banks] == 4 && [llength $grid_memory] == 1}] \
    "macros: 3 tone buffers, 4 channel banks, 1 grid memory"

foreach inst $macros {
    set name [$inst getName]
    lassign [box_of $inst] x0 y0 x1 y1
    set on_grid [expr {abs($x0 / $macro_grid - round($x0 / $macro_grid)) < 1e-3
                       && abs($y0 / $macro_grid - round($y0 / $macro_grid)) < 1e-3}]
    judge [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient]"
    judge $on_grid "$name origin ($x0, $y0) on the $macro_grid um M4 grid"
    judge [expr {$x0 >= $core_left && $y0 >= $core_bottom && $x1 <= $core_right && $y1 <= $core_top}] \
        "$name inside the core"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_of $inst] [box_of $other]]} {
            judge 0 "$name overlaps [$other getName]"
        }
    }
}

# Pins face a shared channel: MY R0 MY for the buffers, MY R0 for each bank pair
set buffer_orients [lmap inst $tone_buffers { $inst getOrient }]
set bank_orients   [lmap inst $chan_banks { $inst getOrient }]
judge [expr {$buffer_orients eq {MY R0 MY}}] "tone buffers west to east $buffer_orients"
judge [expr {$bank_orients eq {MY R0 MY R0}}] "channel banks west to east $bank_orients"
judge [expr {[$grid_memory getOrient] eq "R0"}] "grid memory pins west"

lassign [box_of [lindex $tone_buffers 0]] x0 y0 x1 y1
judge [expr {abs($x0 - $core_left) < $macro_grid && $core_top - $y1 < $macro_grid}] \
    "first tone buffer in the north-west corner"
foreach inst [concat $tone_buffers $chan_banks] {
    lassign [box_of $inst] x0 y0 x1 y1
    judge [expr {$core_top - $y1 < $macro_grid}] "[$inst getName] flush north"
}
lassign [box_of $grid_memory] x0 y0 x1 y1
judge [expr {$core_right - $x1 < $macro_grid}] "grid memory on the east edge"

# ----------------------------------------------------------------------------
# Keep-outs and channels
# ----------------------------------------------------------------------------

set rows [lmap row [$block getRows] { box_of $row }]

set crowded 0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
                       [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    foreach row $rows {
        if {[overlaps $row $keep_out]} {
            incr crowded
        }
    }
}
judge [expr {$crowded == 0}] "no row within $macro_halo um of a macro ($crowded found)"

set gap_left  [lindex [box_of [lindex $tone_buffers 2]] 2]
set gap_right [lindex [box_of [lindex $chan_banks 0]] 0]
set gap_box   [list $gap_left [lindex [box_of [lindex $chan_banks 0]] 1] $gap_right $core_top]
set gap_rows  [llength [lmap row $rows { if {[overlaps $row $gap_box]} { set row } else continue }]]
judge [expr {$gap_right - $gap_left >= $buffer_gap && $gap_rows == 0}] \
    [format "buffer to bank gap %.2f um, %d rows" [expr {$gap_right - $gap_left}] $gap_rows]

foreach {first second} $chan_banks {
    set width [expr {[lindex [box_of $second] 0] - [lindex [box_of $first] 2]}]
    judge [expr {abs($width - $bank_channel) < 1.0}] [format "bank channel %.2f um" $width]
}

# Each channel between macros that holds rows carries an M9 VDD and VSS strap.
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [um [$wire xMin]] [um [$wire xMax]]]
            }
        }
    }
    return $straps
}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set sorted [lsort -real -index 0 [lmap inst $macros { box_of $inst }]]
foreach left $sorted {
    lassign $left lx0 ly0 lx1 ly1
    set right {}
    foreach box $sorted {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 >= $lx1 && $by0 < $ly1 && $by1 > $ly0 && ($right eq "" || $bx0 < [lindex $right 0])} {
            set right $box
        }
    }
    if {$right eq ""} continue
    set channel [list $lx1 [expr {max($ly0, [lindex $right 1])}] [lindex $right 0] [expr {min($ly1, [lindex $right 3])}]]
    set holds 0
    foreach row $rows {
        if {[overlaps $row $channel]} {
            set holds 1
        }
    }
    if {!$holds} continue
    foreach net {VDD VSS} {
        set found 0
        foreach strap [dict get $straps $net] {
            if {[lindex $strap 0] >= $lx1 && [lindex $strap 1] <= [lindex $right 0]} {
                set found 1
            }
        }
        judge $found [format "channel %.1f to %.1f um has an M9 %s strap" $lx1 [lindex $right 0] $net]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {$y <= $::die_bottom + 0.5} {
        set side south
    } elseif {$y >= $::die_top - 0.5} {
        set side north
    } elseif {$x <= $::die_left + 0.5} {
        set side west
    } else {
        set side east
    }
    list $side $x $y $layer
}

set wrong_side {}
set high_pins  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set place [pin_place $name]
    switch -glob $name {
        s_tone_* - s_reenc_* - m_eq_* { set side south }
        apb_*                         { set side north }
        default                       { set side west }
    }
    if {[lindex $place 0] ne $side} {
        lappend wrong_side $name
    }
    if {[string range [lindex $place 3] 1 end] > $top_signal_layer} {
        lappend high_pins $name
    }
}
judge [expr {[llength $wrong_side] == 0}] "pin sides (wrong: [lrange $wrong_side 0 9])"
judge [expr {[llength $high_pins] == 0}] "pins on M1 to M$top_signal_layer (not: [lrange $high_pins 0 9])"

proc field {port i_low q_low bits} {
    set pins {}
    for {set bit 0} {$bit < $bits} {incr bit} {
        lappend pins "$port\[[expr {$i_low + $bit}]\]" "$port\[[expr {$q_low + $bit}]\]"
    }
    return $pins
}
proc in_x_order {pins} {
    set xs [lmap pin $pins { lindex [pin_place $pin] 1 }]
    expr {$xs eq [lsort -real $xs]}
}
proc x_span {pins} {
    set xs [lsort -real [lmap pin $pins { lindex [pin_place $pin] 1 }]]
    list [lindex $xs 0] [lindex $xs end]
}

set tone_data  [field s_tone_tdata 0 12 12]
set reenc_data {}
for {set stream 0} {$stream < 4} {incr stream} {
    lappend reenc_data {*}[field s_reenc_tdata [expr {10 * $stream}] [expr {10 * $stream + 5}] 5]
}
set eq_data [field m_eq_tdata 0 12 12]
for {set stream 0} {$stream < 4} {incr stream} {
    lappend eq_data {*}[field m_eq_tdata [expr {32 * $stream + 24}] [expr {32 * $stream + 40}] 16]
}
judge [in_x_order $tone_data]  "tone bits west to east I0 Q0 .. I11 Q11"
judge [in_x_order $reenc_data] "re-encoded bits west to east by stream, I index and Q index interleaved"
judge [in_x_order $eq_data]    "equalizer bits west to east, tone then streams 0 to 3, I and Q interleaved"

set streams [list \
    [concat $tone_data  {s_tone_tvalid s_tone_tready s_tone_tlast s_tone_tuser}] \
    [concat $reenc_data {s_reenc_tvalid s_reenc_tready s_reenc_tlast s_reenc_tuser}] \
    [concat $eq_data    {m_eq_tvalid m_eq_tready m_eq_tlast}]]
set previous_end -1
set ordered 1
foreach pins $streams {
    lassign [x_span $pins] start end
    if {$start <= $previous_end} {
        set ordered 0
    }
    set previous_end $end
}
judge $ordered "streams in the neighbours' order: tones west, re-encoded points, equalizer east"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    judge [expr {[string range $high 1 end] <= $top_signal_layer}] "routing layers $range within M1 to M$top_signal_layer"
}

# Wires longer than 3 um are rails or straps; shorter ones are via landings.
set supply_layers_seen {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && max([um [$wire getDX]], [um [$wire getDY]]) > 3.0} {
                lappend supply_layers_seen [[$wire getTechLayer] getName]
            }
        }
    }
}
set supply_layers_seen [lsort -unique $supply_layers_seen]
judge [expr {$supply_layers_seen eq [concat M1 M2 $supply_layers]}] "supply wires on M1 and M2 rails, straps on $supply_layers: $supply_layers_seen"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

proc clock_domain {clock} {
    set domain {}
    set nets [list [[$::block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set domain [$inst getName] $clock
            } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $domain
}

# Follows a scan path through buffers to the next scan input, or else to an
# output port.
proc next_stage {net} {
    set nets  [list $net]
    set flops {}
    set ports {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
    }
    if {[llength $flops] == 1} {
        return [list flop [lindex $flops 0]]
    }
    if {[llength $flops] == 0 && [llength $ports] > 0} {
        return [list port [lindex $ports 0]]
    }
    return [list error "[llength $flops] scan inputs"]
}

if {$stage eq "placed"} {
    set domains [dict merge [clock_domain clk] [clock_domain pclk]]
    set plain   0
    set flops   0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
            incr plain
        } elseif {[is_scan_flop $inst]} {
            incr flops
        }
    }
    judge [expr {$plain == 0}] "every register is a scan flop without asynchronous controls ($plain are not)"

    set chained 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clocks {}
        set length 0
        set last   ""
        set end    ""
        while {$length <= $flops} {
            set found [next_stage $net]
            if {[lindex $found 0] ne "flop"} {
                set end [lindex $found 1]
                break
            }
            set last [lindex $found 1]
            lappend clocks [expr {[dict exists $domains [$last getName]] ? [dict get $domains [$last getName]] : "none"}]
            set net [[$last findITerm QN] getNet]
            incr length
        }
        set clocks [lsort -unique $clocks]
        set ends_on_meta [expr {$last ne "" && [string match *.meta* [$last getName]]}]
        judge [expr {$end eq "scan_out\[$chain\]" && $length > 0 && [llength $clocks] == 1 && !$ends_on_meta}] \
            "chain $chain: $length registers on $clocks, ends at $end"
        incr chained $length
    }
    judge [expr {$chained == $flops}] "$chained of $flops scan flops on the $chain_count chains"
}

# ----------------------------------------------------------------------------

if {$failed} {
    puts "check_floorplan: $failed checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all checks passed on $::env(CHECK_DEF)"
