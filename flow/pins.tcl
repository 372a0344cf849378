# ============================================================================
# pins.tcl  Port order and places on the die edges
# ============================================================================

source flow/flow.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

set die        [$block getDieArea]
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]
set core       [$block getCoreArea]
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]

# ----------------------------------------------------------------------------
# Port order
# ----------------------------------------------------------------------------

# I and Q bits alternate within each field, least significant first.
proc interleave {port i_bits q_bits} {
    set pins {}
    foreach i $i_bits q $q_bits {
        lappend pins "$port\[$i\]" "$port\[$q\]"
    }
    return $pins
}

proc bit_range {low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits $bit
    }
    return $bits
}

# tones: I in 11:0, Q in 23:12
set tone_pins {s_tone_tvalid s_tone_tready s_tone_tlast s_tone_tuser}
lappend tone_pins {*}[interleave s_tone_tdata [bit_range 0 11] [bit_range 12 23]]

# re-encoded points: stream s in 10s+9:10s, I index in the low five bits
set reenc_pins {s_reenc_tvalid s_reenc_tready s_reenc_tlast s_reenc_tuser}
for {set stream 0} {$stream < 4} {incr stream} {
    set base [expr {10 * $stream}]
    lappend reenc_pins {*}[interleave s_reenc_tdata \
        [bit_range $base [expr {$base + 4}]] [bit_range [expr {$base + 5}] [expr {$base + 9}]]]
}

# equalizer: tone in 23:0, then the channel of each stream, I below Q
set eq_pins {m_eq_tvalid m_eq_tready m_eq_tlast}
lappend eq_pins {*}[interleave m_eq_tdata [bit_range 0 11] [bit_range 12 23]]
for {set stream 0} {$stream < 4} {incr stream} {
    set base [expr {32 * $stream + 24}]
    lappend eq_pins {*}[interleave m_eq_tdata \
        [bit_range $base [expr {$base + 15}]] [bit_range [expr {$base + 16}] [expr {$base + 31}]]]
}

# APB: control, address, then write and read data of one bit together
set apb_pins {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}
foreach bit [bit_range 0 11] {
    lappend apb_pins "apb_paddr\[$bit\]"
}
foreach bit [bit_range 0 31] {
    lappend apb_pins "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]"
}

set west_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_pins scan_en presetn pclk rst_n clk

# ----------------------------------------------------------------------------
# Placement on tracks
# ----------------------------------------------------------------------------

proc track_layer {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    list [um [$layer getPitch]] [expr {[um [$layer getPitch]] / 4}]
}

# Places pins in order from start towards end along one edge, on every step-th
# track of the layer.
proc place_row {pins layer edge start end} {
    lassign [track_layer $layer] pitch offset
    set count [llength $pins]
    set step  [expr {max(1, int(floor(($end - $start) / $count / $pitch)))}]
    set first [expr {ceil(($start - $offset) / $pitch) * $pitch + $offset}]
    if {$first + ($count - 1) * $step * $pitch > $end} {
        error "$count pins do not fit on $layer between $start and $end um"
    }
    set index 0
    foreach pin $pins {
        set along [expr {$first + $index * $step * $pitch}]
        switch $edge {
            south { set location [list $along $::die_bottom] }
            north { set location [list $along $::die_top] }
            west  { set location [list $::die_left $along] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Streams on the south edge in the neighbours' order, a hundredth of the
# width apart
set stream_gap  [expr {($core_right - $core_left) / 100}]
set south_pins  [concat $tone_pins $reenc_pins $eq_pins]
set pin_share   [expr {($core_right - $core_left - 2 * $stream_gap) / [llength $south_pins]}]
set x $core_left
foreach pins [list $tone_pins $reenc_pins $eq_pins] {
    set end [expr {$x + [llength $pins] * $pin_share}]
    place_row $pins M5 south $x $end
    set x [expr {$end + $stream_gap}]
}

# APB on the north edge over the corner east of the last channel bank
set bank_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set bank_right [expr {max($bank_right, [um [[$inst getBBox] xMax]])}]
    }
}
place_row $apb_pins M5 north [expr {$bank_right + 1}] [expr {$core_right - 1}]

# Clocks, resets and scan on the west edge below the tone buffers
set buffer_bottom $die_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set buffer_bottom [expr {min($buffer_bottom, [um [[$inst getBBox] yMin]])}]
    }
}
place_row $west_pins M4 west [expr {$die_bottom + 3}] [expr {$buffer_bottom - 2}]

save_stage 2_2_pins
