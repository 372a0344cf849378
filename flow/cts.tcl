# ============================================================================
# cts.tcl  Clock trees with a ruled trunk, SRAMs on the register tree
# ============================================================================

source flow/flow.tcl
load_stage 3_3_place {SS FF}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from the
# registers. Each SRAM clock pin leaves the clock net here and joins the
# register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin [$pin getNet]
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The trunk rule doubles the spacing only: M4 to M7 have no width between
# one and five times their least in their width tables.
create_ndr -name clock_trunk -width *1 -spacing *2

clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -max_skew $max_skew \
    -apply_ndr none

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Follows a clock from its net through the tree's buffers and collects the
# leaf nets of the ungated tree, those that end at clock gates and registers.
proc ungated_leaf_nets {net} {
    set leaves {}
    set nets   [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(ICG|SDFH)} $master]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc pin_distance {a b} {
    lassign [$a getAvgXY] found x_a y_a
    lassign [$b getAvgXY] found x_b y_b
    expr {abs($x_a - $x_b) + abs($y_a - $y_b)}
}

# Each SRAM is clocked by a buffer of its own on the leaf net with the sink
# nearest to its clock pin. The buffer stands in for the delay of the clock
# gates on that leaf, so the SRAM sees the arrival of the registers around
# it, and the leaf carries one small pin more. The buffer is placed at that
# sink or at the SRAM's clock pin, as sram_buffer_site sets.
set sram_buffer BUFx4_ASAP7_75t_L

foreach {pin net} $sram_clock_pins {
    set nearest  {}
    set distance {}
    foreach leaf [ungated_leaf_nets $net] {
        foreach sink [$leaf getITerms] {
            if {![$sink isInputSignal]} continue
            set length [pin_distance $pin $sink]
            if {$distance eq "" || $length < $distance} {
                set nearest  $leaf
                set distance $length
                lassign [$sink getAvgXY] found x y
            }
        }
    }
    if {$sram_buffer_site eq "clock_pin"} {
        lassign [$pin getAvgXY] found x y
    }
    $pin connect $nearest
    set inst [$pin getInst]
    set name [$inst getName]
    insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
        -location [list [um $x] [um $y]] -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "SRAM clock: %s from %s, %.1f um from its nearest sink, buffer at (%.1f, %.1f) um" \
        $name [$nearest getName] [um $distance] [um $x] [um $y]]
}

detailed_placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# The trunk runs from the west clock pin through single-load buffers to the
# root, where the tree first branches.
foreach port {clk pclk} {
    set net [[$block findBTerm $port] getNet]
    while 1 {
        assign_ndr -ndr clock_trunk -net [$net getName]
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    puts [format "Clock root of %s: %s branches at (%.1f, %.1f) um" $port [$net getName] [um $x] [um $y]]
}

# The root is judged against the centre of the registers it clocks.
set x_sum 0
set y_sum 0
set count 0
foreach pin [all_registers -clock_pins -clock clk] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
    incr count
}
puts [format "Registers of clk: %d, centre at (%.1f, %.1f) um" $count \
          [um [expr {$x_sum / $count}]] [um [expr {$y_sum / $count}]]]

# ----------------------------------------------------------------------------
# Clock reports at SS and FF
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_corner_clocks {SS FF}
report_corner_slack {SS FF}

save_stage 4_1_cts
