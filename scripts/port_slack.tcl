# ============================================================================
# port_slack.tcl  Port slacks of the routed block at one corner
# ============================================================================
# MODEL_CORNER names the corner, FLAT_NETLIST and FLAT_SPEF the routed
# block, SLACK_FILE the table written.

source flow/flow.tcl

set corner $::env(MODEL_CORNER)
set check  [dict get {SS setup FF hold} $corner]
set side   [dict get {setup max hold min} $check]

foreach file [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF)] {
    if {![file exists $file]} {
        puts "FAIL  no file $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Routed block at one corner
# ----------------------------------------------------------------------------

foreach file $lef_files {
    read_lef $file
}
foreach file [corner_liberty_files $corner] {
    read_liberty $file
}
read_verilog $::env(FLAT_NETLIST)
link_design $top
read_spef $::env(FLAT_SPEF)

# Port budgets count from the registers' mean clock arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $constraints

# ----------------------------------------------------------------------------
# Reference latency and port slacks
# ----------------------------------------------------------------------------

# The budgets launch and capture at their reference register's own clock
# arrival, late for setup and early for hold, so that is the latency that
# the neighbours' registers get in the model's session. The constraints pick
# the register before their derates are set, so it is read back from them.
set written $::env(SLACK_FILE).sdc
write_sdc -no_timestamp $written
set channel [open $written]
set references {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
             $line -> direction name pin]} {
        dict set references $name $pin 1
    }
}
close $channel

set table [open $::env(SLACK_FILE) w]
puts $table "corner\t$corner\t$check"

set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    set pins [expr {[dict exists $references $name] ? [dict keys [dict get $references $name]] : {}}]
    if {[llength $pins] != 1} {
        puts "FAIL  port budgets on $name need one reference register, not [llength $pins]"
        exit 1
    }
    set reference [lindex $pins 0]
    set latency   [get_property [get_pins $reference] arrival_${side}_rise]
    puts $table [format "clock\t%s\t%.3f\t%.3f\t%s" $name [get_property $clock period] $latency $reference]
}

set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    puts $table [format "port\t%s\t%s\t%s" $name [get_property $port direction] \
                     [get_property $port slack_$side]]
    incr ports
}
close $table

puts "Port slacks at $corner ($check): $ports ports in $::env(SLACK_FILE)"
