# ============================================================================
# check_models.tcl  Timing model read back against the routed block
# ============================================================================
# MODEL_CORNER names the corner, MODEL_LIB and MODEL_LEF the views read
# back, SLACK_FILE the routed block's port slacks from port_slack.tcl.

source flow/flow.tcl

set corner $::env(MODEL_CORNER)
set check  [dict get {SS setup FF hold} $corner]
set side   [dict get {setup max hold min} $check]

# Model less routed block slack, in ps. The model is written by the layout
# tool's own timer, which on long input nets with slow slews differs from
# OpenROAD by up to 12 ps (presetn on run P8's layout), in either direction.
# An error inside the clock uncertainty that the top applies at the same
# boundary is covered by it, so a model may read up to 8 ps optimistic (the
# hold uncertainty, the smaller one) and 30 ps pessimistic (the setup
# uncertainty). Output arcs without the top's derate read 12 to 30 ps
# optimistic, and the other corner's model up to 225 ps off.
set optimistic_limit  8.0
set pessimistic_limit 30.0

# First pattern that matches a port name wins.
set port_groups {
    tones         {s_tone_*}
    re-encoded    {s_reenc_*}
    equalizer     {m_eq_*}
    {APB test}    {presetn scan_in\\[15\\] scan_out\\[15\\]}
    APB           {apb_*}
    {core test}   {rst_n scan_en scan_in* scan_out*}
}

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

foreach file [list $::env(MODEL_LIB) $::env(MODEL_LEF) $::env(SLACK_FILE)] {
    if {![file exists $file]} {
        puts "FAIL  no file $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Routed block's figures
# ----------------------------------------------------------------------------

set flat_clocks {}
set flat_ports  {}
set channel [open $::env(SLACK_FILE)]
foreach line [split [string trimright [read $channel]] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        corner {
            if {[lrange $fields 1 2] ne [list $corner $check]} {
                puts "FAIL  $::env(SLACK_FILE) is for [lrange $fields 1 2], not $corner $check"
                exit 1
            }
        }
        clock {
            lassign $fields kind name period latency
            dict set flat_clocks $name [list $period $latency]
        }
        port {
            lassign $fields kind name direction slack
            dict set flat_ports $name [list $direction $slack]
        }
        default {
            puts "FAIL  unread line in $::env(SLACK_FILE): $line"
            exit 1
        }
    }
}
close $channel
if {![dict size $flat_clocks] || ![dict size $flat_ports]} {
    puts "FAIL  $::env(SLACK_FILE) has no clocks or no ports"
    exit 1
}

# ----------------------------------------------------------------------------
# Top with the block's model
# ----------------------------------------------------------------------------

foreach file [concat $lef_files [list $::env(MODEL_LEF)]] {
    read_lef $file
}
foreach file [concat [corner_liberty_files $corner] [list $::env(MODEL_LIB)]] {
    read_liberty $file
}
read_verilog scripts/model_top.v
link_design ${top}_top

# The block's clock pins get propagated clocks of their own, created ahead
# of the constraints so that these set their uncertainty too. The model's
# arcs then count from the pin, and its clock tree path is not subtracted
# as it would be for an ideal clock.
dict for {name figures} $flat_clocks {
    create_clock -name block_$name -period [lindex $figures 0] [get_ports block_$name]
    set_propagated_clock [get_clocks block_$name]
}

read_sdc $constraints

# The budgets' clocks stand for the neighbours' registers, which the top's
# tree balances with the block's registers. Each gets the routed block's
# reference latency.
dict for {name figures} $flat_clocks {
    set_clock_latency [lindex $figures 1] [get_clocks $name]
}

# ----------------------------------------------------------------------------
# Arcs and slacks by port
# ----------------------------------------------------------------------------

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

set constant_ports {}
set rows {}
dict for {name figures} $flat_ports {
    lassign $figures direction flat_slack
    set pin [get_pins -quiet u_block/$name]
    if {$pin eq ""} {
        fail "$name has no pin in the model"
        continue
    }

    # Ports that the mission constraints hold constant have no timing.
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant_ports $name
        continue
    }

    set roles [lmap edge [get_timing_edges -to $pin] {$edge role}]
    set needed [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    foreach role $needed {
        if {$role ni $roles} {
            fail "$name has no $role arc in [file tail $::env(MODEL_LIB)]"
        }
    }

    set model_slack [get_property [get_ports $name] slack_$side]
    if {![finite $flat_slack] || ![finite $model_slack]} {
        fail "$name has no $check path (routed block $flat_slack, model $model_slack)"
        continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    if {$difference > $optimistic_limit || $difference < -$pessimistic_limit} {
        fail [format "%s %s slack %.1f ps in the model, %.1f ps in the routed block" \
                  $name $check $model_slack $flat_slack]
    }

    set group ""
    foreach {label patterns} $port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $label
                break
            }
        }
        if {$group ne ""} {
            break
        }
    }
    if {$group eq ""} {
        fail "$name is in no port group"
        continue
    }
    dict lappend rows [list $group $direction] [list $flat_slack $model_slack $difference]
}

# ----------------------------------------------------------------------------
# Table by port group
# ----------------------------------------------------------------------------

puts ""
puts [format "Model %s against the routed block, %s slack at %s in ps" [file tail $::env(MODEL_LIB)] $check $corner]
puts [format "%-11s %-9s %5s %9s %9s %11s %9s %9s" group direction ports routed model difference lowest highest]
foreach {label patterns} $port_groups {
    foreach direction {input output} {
        if {![dict exists $rows [list $label $direction]]} {
            continue
        }
        set entries     [dict get $rows [list $label $direction]]
        set flat        [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
        set model       [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
        set differences [lmap entry $entries {lindex $entry 2}]
        puts [format "%-11s %-9s %5d %9.1f %9.1f %11.1f %9.1f %9.1f" $label $direction [llength $entries] \
                  $flat $model [expr {$model - $flat}] \
                  [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
}
puts ""

if {[llength $constant_ports]} {
    puts "NOTE  held constant by the constraints, not compared: [join $constant_ports {, }]"
}
set compared [expr {[dict size $flat_ports] - [llength $constant_ports]}]
if {$failures} {
    puts "FAIL  $failures faults in the model at $corner"
    exit 1
}
puts "PASS  $compared ports at $corner, each from $optimistic_limit ps above to $pessimistic_limit ps below the routed block"
