# ============================================================================
# views.tcl  Hand-off abstract, timing model, parasitics and constraints
# ============================================================================

source flow/flow.tcl

set corner      $::env(VIEW_CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

set spef_file   $handoff_dir/${top}_$corner.spef
set model_file  $handoff_dir/${top}_$corner.lib
set lef_file    $handoff_dir/$top.lef
set sdc_file    $handoff_dir/$top.sdc

# ----------------------------------------------------------------------------
# Final database at one corner
# ----------------------------------------------------------------------------

# With SS and FF in one session the FF model takes the SS clock-to-output,
# which hides hold misses at the level above, so each corner has a session.
define_corners $corner
foreach file $lef_files {
    read_lef $file
}
foreach file [corner_liberty_files $corner] {
    read_liberty -corner $corner $file
}
read_db $build_dir/6_final.odb

set constraints constraints/views.sdc
read_sdc $constraints
set_parasitics

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extraction rules hold one model, so both corners' files carry the same
# wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
read_spef -corner $corner $spef_file

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

read_built_constraints
write_timing_model -corner $corner -library_name ${top}_$corner $model_file

# ----------------------------------------------------------------------------
# Abstract and constraints, written once
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $lef_file
    write_sdc -no_timestamp $sdc_file
}

# ----------------------------------------------------------------------------
# Checks of the written views
# ----------------------------------------------------------------------------

proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "views: $message"
    }
}

set block        [ord::get_db_block]
set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_ports [$bterm getName]
    } else {
        lappend signal_ports [$bterm getName]
    }
}
set signal_ports [lsort $signal_ports]

# timing model
read_liberty $model_file
require {[llength [get_lib_cells -quiet ${top}_$corner/$top]] == 1} "$model_file has no cell $top"
set model_text [file_text $model_file]
set model_pins [lsort [lmap {match name} [regexp -all -inline {\mpin *\("([^"]+)"\)} $model_text] {set name}]]
require {$model_pins eq $signal_ports} "$model_file has [llength $model_pins] pins for [llength $signal_ports] ports"
require {[regexp -all {timing_type : setup_rising} $model_text] > 0} "$model_file has no setup arcs"
require {[regexp -all {timing_type : rising_edge} $model_text] > 0} "$model_file has no clock-to-output arcs"

# parasitics
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set spef_nets [regexp -all -line {^\*D_NET } [file_text $spef_file]]
require {$spef_nets >= $routed_nets} "$spef_file has $spef_nets nets for $routed_nets routed ones"

# abstract
if {$corner eq "SS"} {
    set lef_text [file_text $lef_file]
    set lef_pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef_text]
    require {[regexp "MACRO $top\\M" $lef_text]} "$lef_file has no macro $top"
    require {[regexp -line {^\s*OBS\s*$} $lef_text]} "$lef_file has no obstructions"
    foreach name [concat $signal_ports $supply_ports] {
        require {$name in $lef_pins} "$lef_file has no pin $name"
    }
}

puts "Views at $corner: [llength $model_pins] pins in the timing model, $spef_nets of $routed_nets routed nets in the parasitics"
