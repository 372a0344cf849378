# ============================================================================
# check_slvt.tcl  SLVT share of the standard cells in a layout
# ============================================================================
# CHECK_DEF names the layout.

source flow/flow.tcl

set slvt_limit 0.28

foreach file $lef_files {
    read_lef $file
}
if {![file exists $::env(CHECK_DEF)]} {
    puts "FAIL  no layout $::env(CHECK_DEF)"
    exit 1
}
read_def $::env(CHECK_DEF)

# Count by master
# Standard cells are the LEF's CORE cells less taps and fill; macros are BLOCKs.
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# Verdict
if {$cells == 0} {
    puts "FAIL  no standard cells in $::env(CHECK_DEF)"
    exit 1
}
set share [expr {double($slvt) / $cells}]
set line  [format "SLVT share %.2f%% (%d of %d standard cells), limit %.0f%%" \
               [expr {100.0 * $share}] $slvt $cells [expr {100.0 * $slvt_limit}]]
if {$share > $slvt_limit} {
    puts "FAIL  $line"
    exit 1
}
puts "PASS  $line"
