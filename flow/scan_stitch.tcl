# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

source flow/flow.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]

# Chains 0 to 14 hold the clk registers and chain 15 the pclk registers, so
# no chain crosses a domain and none needs a lockup latch.
set chain_clocks {clk 15 pclk 1}

# ----------------------------------------------------------------------------
# Registers by clock domain
# ----------------------------------------------------------------------------

# Follows a clock from its port through clock gates, buffers and inverters.
proc clock_sinks {port} {
    set sinks {}
    set nets  [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend sinks $inst
            } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's first stage (sync_2ff's meta register) travels with its
# second stage, so it never ends a chain and feeds only that stage.
proc scan_units {flops} {
    set seconds {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regsub {\.meta(\$|\[|$)} $name {.q\1} second]} {
            set partner [$::block findInst $second]
            if {$partner eq "NULL"} {
                error "synchronizer stage $name has no second stage $second"
            }
            dict set seconds $second $inst
        }
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $seconds $name]} continue
        if {[string match *.meta* $name]} {
            lappend units [list {*}[location $inst] $inst [$::block findInst [regsub {\.meta} $name {.q}]]]
        } else {
            lappend units [list {*}[location $inst] $inst]
        }
    }
    return $units
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

if {$scan_order ni {location clock_gate}} {
    error "scan_order is $scan_order, not location or clock_gate"
}

# Before the tree, the cell or port that drives a register's clock pin,
# which is the clock gate for a gated register.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell [[$iterm getInst] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    error "clock pin of [$inst getName] has no driver"
}

# The registers of one clock gate stay together on a band's serpentine.
# Each group takes the place of its centroid, on the lower leg going east
# or on the upper leg going west, and keeps its registers in the order of
# the serpentine. A synchronizer pair goes with its first stage's group.
proc group_order {path split} {
    set groups {}
    foreach unit $path {
        dict lappend groups [clock_group [lindex $unit 2]] $unit
    }
    set places {}
    dict for {group members} $groups {
        set x 0.0
        set y 0.0
        foreach unit $members {
            set x [expr {$x + [lindex $unit 0]}]
            set y [expr {$y + [lindex $unit 1]}]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        if {$y < $split} {
            lappend places [list 0 $x $group]
        } else {
            lappend places [list 1 [expr {-$x}] $group]
        }
    }
    set ordered {}
    foreach place [lsort -integer -index 0 [lsort -real -index 1 $places]] {
        lappend ordered {*}[dict get $groups [lindex $place 2]]
    }
    return $ordered
}

# Horizontal bands of equal register count, one a chain. Each chain runs east
# along the lower half of its band and back west along the upper half, so
# both ends lie towards the scan pins on the west edge.
proc order_chains {units count} {
    set units [lsort -integer -index 1 $units]
    set total 0
    foreach unit $units {
        incr total [expr {[llength $unit] - 2}]
    }
    set chains {}
    set taken  0
    for {set chain 0} {$chain < $count} {incr chain} {
        set goal [expr {round(double($total) * ($chain + 1) / $count)}]
        set band {}
        while {$taken < $goal && [llength $units]} {
            set units [lassign $units unit]
            lappend band $unit
            incr taken [expr {[llength $unit] - 2}]
        }
        set half  [expr {[llength $band] / 2}]
        set lower [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
        set path  [concat $lower $upper]
        if {$::scan_order eq "clock_gate"} {
            set split [lindex [lsort -integer -index 1 $upper] 0 1]
            set path  [group_order $path $split]
        }
        set flops {}
        foreach unit $path {
            lappend flops {*}[lrange $unit 2 end]
        }
        lappend chains $flops
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The scan output leaves its constant driver, which goes if nothing else reads it.
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set old   [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        }
    }
}

set report [open $build_dir/scan_chains.rpt w]
set chain 0
foreach {clock count} $chain_clocks {
    set units [scan_units [clock_sinks $clock]]
    foreach flops [order_chains $units $count] {
        set previous [port_net "scan_in\[$chain\]"]
        set index 0
        foreach inst $flops {
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            }
            set previous [$output getNet]
            puts $report "$chain $index $clock [$inst getName]"
            incr index
        }
        drive_port "scan_out\[$chain\]" $previous
        puts "Scan chain $chain: $clock, [llength $flops] registers"
        incr chain
    }
}
close $report

# Every scan flop must be on a chain.
set chained [exec wc -l < $build_dir/scan_chains.rpt]
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {$chained != $flops} {
    error "[expr {$flops - $chained}] scan flops are clocked by neither clk nor pclk and are on no chain"
}

save_stage 3_2_scan_stitch
