# ============================================================================
# scan_swap.tcl  Plain flops to scan flops
# ============================================================================

source flow/flow.tcl
load_stage 2_4_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# SDFHx1 has the flop's CLK, D and QN and adds SI and SE. Each flop is made
# again under its own name, since the masters differ in their pins.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Until the chains are stitched, each flop scans its own output, so
    # every scan input is timed through placement.
    set output [$scan_flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan"]
    }
    [$scan_flop findITerm SI] connect [$output getNet]
}
global_connect
puts "Scan swap: [llength $flops] flops"

# Every register is now a scan flop; anything else sequential is an error.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
}

save_stage 2_5_scan_swap
