# ============================================================================
# swap.tcl  Threshold swap by slack on the routed database
# ============================================================================

source flow/flow.tcl
load_stage 5_5_recover {SS FF}

set block [ord::get_db_block]
set db    [ord::get_db]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_built_constraints

puts "Before the swap"
report_corner_slack {SS FF}

# ----------------------------------------------------------------------------
# Swap by slack
# ----------------------------------------------------------------------------

# A cell moves to the next higher threshold where every path through it and
# through the cells that drive it keeps the floor's setup slack at SS, well
# above the block's worst. Registers count too: their clock pins draw less
# at a higher threshold. The thresholds share pins and outlines, so no route
# changes. Cells that drive clocks keep their threshold, or the insertion
# delay of the timing models would move, and so do the cells and registers
# on port paths, which carry the models' port arcs.
proc worst_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A cell's input capacitance changes with its threshold, and with it the
# delay of the cells that drive it, so their slack is held to the floor too.
proc worst_driver_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# A register's data inputs keep the hold margin of the recovery round at FF.
proc worst_hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A higher threshold drives a long net more slowly. Where the settings give
# swap_slew_limit, a swapped cell's outputs keep their slew under it.
proc worst_output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc is_register {inst} {
    regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]
}

# Whether a swapped cell still meets the floors
proc swap_holds {inst floor} {
    if {min([worst_setup_slack $inst], [worst_driver_slack $inst]) < $floor} {
        return 0
    }
    if {[info exists ::swap_slew_limit] && [worst_output_slew $inst] > $::swap_slew_limit} {
        return 0
    }
    expr {![is_register $inst] || [worst_hold_slack $inst] >= $::swap_hold_floor}
}

lassign [port_paths] port_cells port_nets port_registers
puts "Cells and registers on port paths, kept: [dict size $port_cells], [dict size $port_registers]"

# Candidates go in slices from the most slack down. After a slice is swapped,
# each of its cells that ends under the floor goes back, which only adds
# slack to the others.
proc swap_threshold {from to floor} {
    set candidates {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$from $master] || [drives_clock $inst]} continue
        if {[string match ICG* $master]} continue
        if {[dict exists $::port_cells [$inst getName]] || [dict exists $::port_registers [$inst getName]]} continue
        set target [$::db findMaster [regsub "_$from\$" $master _$to]]
        if {$target eq "NULL" || ![llength [get_lib_cells -quiet */[$target getName]]]} continue
        set slack [expr {min([worst_setup_slack $inst], [worst_driver_slack $inst])}]
        if {$slack >= $floor} {
            lappend candidates [list $inst [$inst getMaster] $target $slack]
        }
    }

    set slice_size 200
    set swapped 0
    set candidates [lsort -real -decreasing -index 3 $candidates]
    for {set first 0} {$first < [llength $candidates]} {incr first $slice_size} {
        set slice [lrange $candidates $first [expr {$first + $slice_size - 1}]]
        foreach candidate $slice {
            lassign $candidate inst master target
            $inst swapMaster $target
        }
        foreach candidate [lreverse $slice] {
            lassign $candidate inst master target
            if {![swap_holds $inst $floor]} {
                $inst swapMaster $master
            } else {
                incr swapped
            }
        }
    }
    puts "Cells swapped from $from to $to with $floor ps of setup slack or more: $swapped of [llength $candidates]"
}

foreach {from to floor} $swap_floors {
    swap_threshold $from $to $floor
}

puts "After the swap"
report_corner_slack {SS FF}

save_stage 5_6_swap
