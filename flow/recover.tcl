# ============================================================================
# recover.tcl  Gated group buffers and hold margin on the routed database
# ============================================================================

source flow/flow.tcl
load_stage 5_4_eco {SS FF}

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules
read_built_constraints

puts "Before the round"
report_corner_slack {SS FF}
set setup_before [worst_slack -max -corner SS]

puts "Clocks before the round"
report_corner_clocks {SS FF}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# Each cell's master and place, to find the nets whose pins change.
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

remove_fillers
set before [cell_places]

# ----------------------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------------------

# Synthesis puts six or seven registers behind most clock gates, and the tree
# builder drives each such group through a buffer of the root's size, which
# drew half of the tree's power at the workload. A lone buffer behind a gate
# that feeds register clock pins alone takes the smallest size that keeps
# the group's clock arrival at SS and FF within 3 ps, so paths between
# groups keep their timing. A smaller buffer also gives a slower clock edge,
# which delays the registers' outputs by a few ps, so groups with a register
# on a port path keep their buffer and the timing models their port arcs.
set group_buffers     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                       BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set group_sinks_max   16
set group_tolerance 3.0

proc input_pins {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }
}

# Latest arrival at SS and earliest at FF, the corners' own extremes.
proc clock_arrival {pin} {
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc arrival_kept {pin original tolerance} {
    lassign $original late early
    lassign [clock_arrival $pin] new_late new_early
    expr {abs($new_late - $late) <= $tolerance && abs($new_early - $early) <= $tolerance}
}

lassign [port_paths] port_cells port_nets port_registers

set resized [dict create]
set kept    0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [input_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    set master [[$buffer getMaster] getName]
    if {![string match BUF* $master]} continue
    set sinks [input_pins [[$buffer findITerm Y] getNet]]
    if {[llength $sinks] > $group_sinks_max} continue
    set others [lmap sink $sinks {
        if {[regexp {^(SDFH|DFFH)} [[[$sink getInst] getMaster] getName]]} continue else { set sink }
    }]
    if {[llength $others]} continue
    if {[llength [lmap sink $sinks {
        if {[dict exists $port_registers [[$sink getInst] getName]]} { set sink } else continue
    }]]} {
        incr kept
        continue
    }

    set probe    [get_pins [[[lindex $sinks 0] getInst] getName]/CLK]
    set original [clock_arrival $probe]
    foreach candidate $group_buffers {
        if {$candidate eq $master} break
        $buffer swapMaster [[ord::get_db] findMaster $candidate]
        if {[arrival_kept $probe $original $group_tolerance]} {
            dict incr resized $candidate
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
}
dict for {candidate count} $resized {
    puts "Gated group buffers made $candidate: $count"
}
puts "Gated group buffers kept for registers on port paths: $kept"

# ----------------------------------------------------------------------------
# Shared tree
# ----------------------------------------------------------------------------

# The leaves of the shared tree that drive clock gates alone have slack in
# size too. Each takes the smallest size that keeps the arrival behind itself
# and behind every buffer on its parent net, whose load it lightens, within
# 2 ps. Buffers further up move the SRAMs' clocks and the insertion delay of
# the timing models with them, and keep their size.
set tree_tolerance 2.0
set tree_buffers {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}

# First register clock pin below a net, through buffers and gates.
proc first_register_pin {net} {
    foreach iterm [input_pins $net] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFFH)} $master]} {
            return [get_pins [$inst getName]/CLK]
        }
        if {[regexp {^(BUF|ICG)} $master]} {
            set pin [first_register_pin [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]]
            if {$pin ne ""} {
                return $pin
            }
        }
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* $master]} continue
    if {[string match clkbuf_sram* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[$net getNonDefaultRule] ne "NULL" || [[[$inst findITerm A] getNet] getNonDefaultRule] ne "NULL"} continue
    set loads [input_pins $net]
    if {![llength $loads]} continue
    set kinds [lsort -unique [lmap iterm $loads {
        set name [[$iterm getInst] getName]
        set load [[[$iterm getInst] getMaster] getName]
        expr {[string match ICG* $load] ? "gate" : ([string match BUF* $load] && ![string match clkbuf_sram* $name] ? "buffer" : "other")}
    }]]
    if {$kinds eq "gate"} {
        lappend leaves $inst
    }
}

proc sibling_probes {buffer} {
    set probes {}
    foreach iterm [input_pins [[$buffer findITerm A] getNet]] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set pin [first_register_pin [[$inst findITerm Y] getNet]]
            if {$pin ne ""} {
                lappend probes $pin
            }
        }
    }
    return $probes
}

set originals {}
foreach buffer $leaves {
    foreach probe [sibling_probes $buffer] {
        dict set originals [get_full_name $probe] [clock_arrival $probe]
    }
}

set tree_resized [dict create]
foreach buffer $leaves {
    set master [[$buffer getMaster] getName]
    set probes [sibling_probes $buffer]
    foreach candidate $tree_buffers {
        if {$candidate eq $master} break
        $buffer swapMaster [[ord::get_db] findMaster $candidate]
        set held 1
        foreach probe $probes {
            if {![arrival_kept $probe [dict get $originals [get_full_name $probe]] $tree_tolerance]} {
                set held 0
                break
            }
        }
        if {$held} {
            dict incr tree_resized $candidate
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
}
puts "Shared tree leaves that drive gates alone: [llength $leaves]"
dict for {candidate count} $tree_resized {
    puts "Shared tree leaves made $candidate: $count"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Where the chip is timed on the released models' port arcs, port paths are
# left as they are, because a hold buffer there lengthens a setup arc. A
# speed grade, timed on models of its own, repairs them too.
set kept_cells {}
set kept_nets  {}
if {$recover_port_paths eq "keep"} {
    set kept_cells [dict values $port_cells]
    set kept_nets  [dict values $port_nets]
}
foreach inst $kept_cells {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts "Port paths kept as they are: [llength $kept_cells] cells, [llength $kept_nets] nets"

# Setup is repaired back to the worst slack of the routed database, so the
# round leaves the block no thinner than it found it.
set setup_margin $setup_before

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $recover_hold_margin
detailed_placement

foreach inst $kept_cells {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# Nets on new, resized or moved cells lose their wires and are routed again.
set changed {}
dict for {name place} [cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Recovery round: [dict size $changed] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $report_dir/recover_drc.rpt

filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 5_5_recover

extract_parasitics -for_timing -ext_model_file $rules
read_built_constraints

puts "After the round"
report_corner_clocks {SS FF}
report_corner_slack {SS FF}
