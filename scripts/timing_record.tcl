# ============================================================================
# timing_record.tcl  Worst endpoints and clock insertion by stage
# ============================================================================
# TIMING_CORNER (SS or FF) and TIMING_SPEF name one corner and its sign-off
# parasitics, RECORD_DIR the folder for the reports and the record. With
# RECORD_FROM set, the reports kept in that folder are read again, untimed.

set corner     $::env(TIMING_CORNER)
set mode       $::env(TIMING_MODE)
set record_dir $::env(RECORD_DIR)
set clock_name clk

# SS is judged for setup, FF for hold
switch $corner {
    SS      { set side max }
    FF      { set side min }
    default { puts "FAIL  corner $corner is neither SS nor FF"; exit 1 }
}

# Endpoints with less slack than these are counted, in ps
set setup_watch {50 100}
set hold_watch  {10 20}

set report_format {-format full_clock_expanded -fields {fanout} -digits 2}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

file mkdir $record_dir

if {![info exists ::env(RECORD_FROM)]} {

    # ------------------------------------------------------------------------
    # Layout, parasitics and constraints of one corner
    # ------------------------------------------------------------------------

    source flow/flow.tcl

    set def_file  $build_dir/6_final.def
    set spef_file $::env(TIMING_SPEF)
    set sdc_file  constraints/$mode.sdc
    foreach file [list $def_file $spef_file $sdc_file] {
        if {![file exists $file]} {
            fail "no file $file"
        }
    }

    # The kit's clock gates put a condition on one CLK to GCLK fall arc. Once
    # scan_en makes it true, as in shift mode, the timer drops the gate's
    # unconditioned arc, the only one for the rising edge, and the clock stops
    # at every gate. Run-time copies of the views leave that condition out,
    # as sign-off's views do.
    proc gate_view {file} {
        set copy $::record_dir/views/[file tail $file]
        file mkdir [file dirname $copy]
        set in [open $file]
        set out [open $copy w]
        set last ""
        while {[gets $in line] >= 0} {
            if {[string trim $last] eq "timing_type : combinational_fall;"
                && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
                regsub {\S.*$} $line {} line
            }
            puts $out $line
            set last $line
        }
        close $in
        close $out
        return $copy
    }

    # One corner a session, so the SRAMs' typical views keep their own names.
    # Every threshold is read, in sign-off's order, because the threshold
    # swap puts registers and AO/OA gates on RVT cells. A cell without a
    # view is no register and has no arcs, and its pins load no net.
    set liberty_files {}
    foreach vt {RVT LVT SLVT} {
        lappend liberty_files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                              $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                              $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                              [gate_view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] \
                              $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        lappend liberty_files $lib_dir/$master.lib
    }

    foreach file $lef_files {
        read_lef $file
    }
    foreach file $liberty_files {
        read_liberty $file
    }
    read_def $def_file
    read_spef $spef_file

    # Cells with signal pins but no view
    set no_view {}
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] ne "NULL"} continue
        set inst [sta::sta_to_db_inst $instance]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict incr no_view [[$inst getMaster] getName]
                break
            }
        }
    }

    set ::clock_tree_built 1
    source $sdc_file
    set_propagated_clock [all_clocks]
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # A load that the constraints set reaches the nets' reduced parasitics
    # only when the SPEF is read again.
    read_spef $spef_file

    set figures [open $record_dir/figures.rpt w]
    puts $figures [list layout $def_file]
    puts $figures [list parasitics $spef_file]
    puts $figures [list mode $mode]
    puts $figures [list corner $corner]
    puts $figures [list no_view [tcl::mathop::+ 0 {*}[dict values $no_view]] [dict keys $no_view]]

    # ------------------------------------------------------------------------
    # Worst endpoints and the worst path of each group
    # ------------------------------------------------------------------------

    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        {*}$report_format > $record_dir/worst.rpt

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [$inst getName]
        }
    }
    set hold_registers [get_cells u_hold_ctrl.hold_*_q*]

    set groups [dict create \
        sram_output  [list -from [get_cells $srams]] \
        sram_input   [list -to [get_cells $srams]] \
        hold_fanout  [list -from $hold_registers] \
        input_port   [list -from [all_inputs]] \
        output_port  [list -to [all_outputs]] \
        pclk_to_clk  [list -from [get_clocks pclk] -to [get_clocks clk]] \
        clk_to_pclk  [list -from [get_clocks clk] -to [get_clocks pclk]] \
        scan_input   [list -to [get_pins */SI]]]
    dict for {group selection} $groups {
        report_checks -path_delay $side {*}$selection -group_path_count 1 -sort_by_slack \
            {*}$report_format > $record_dir/group_$group.rpt
    }

    puts $figures [list worst_setup [worst_slack -max]]
    puts $figures [list worst_hold [worst_slack -min]]
    foreach {kind delay limits} [list setup max $setup_watch hold min $hold_watch] {
        set counts {}
        foreach limit $limits {
            set near [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                          -slack_max $limit]
            lappend counts $limit [llength $near]
        }
        puts $figures [list near_$kind {*}$counts]
    }

    # ------------------------------------------------------------------------
    # Clock arrival at every register of clk
    # ------------------------------------------------------------------------

    proc centre {object} {
        set box [$object getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }

    set arrivals {}
    set x_sum 0.0
    set y_sum 0.0
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        lappend arrivals [list $pin $early $late [expr {($early + $late) / 2}]]
        lassign [centre $inst] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $arrivals]
    if {$count == 0} {
        fail "no register is clocked by $clock_name"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 3 }]] / $count}]
    puts $figures [list registers $clock_name $count $mean]
    puts $figures [list register_centre [expr {$x_sum / $count}] [expr {$y_sum / $count}]]

    # The latest register, and the one whose arrival lies nearest the mean
    set latest  [lindex [lsort -real -index 2 $arrivals] end]
    set typical [lrange [lindex [lsort -real -index 0 [lmap arrival $arrivals {
        list [expr {abs([lindex $arrival 3] - $mean)}] {*}$arrival
    }]] 0] 1 end]
    foreach {label arrival} [list latest $latest typical $typical] {
        lassign $arrival pin early late
        puts $figures [list ${label}_register [get_full_name $pin] $early $late]
        report_checks -from $pin -path_delay max {*}$report_format > $record_dir/clock_${label}_late.rpt
        report_checks -from $pin -path_delay min {*}$report_format > $record_dir/clock_${label}_early.rpt
    }

    # ------------------------------------------------------------------------
    # Trunk from the clock pin to the root
    # ------------------------------------------------------------------------

    # The trunk runs through single-load buffers; the root is the last of
    # them, where the tree first branches.
    set port [$block findBTerm $clock_name]
    puts $figures [list clock_pin $clock_name {*}[centre $port]]
    set net [$port getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        puts $figures [list trunk_buffer [$inst getName] [[$inst getMaster] getName] {*}[centre $inst]]
        set net [[$inst findITerm Y] getNet]
    }

    # ------------------------------------------------------------------------
    # scan_en tree
    # ------------------------------------------------------------------------

    # Both modes hold scan_en constant, so its tree is timed here with the
    # constant lifted, last, as that changes the timing of the session.
    unset_case_analysis [get_ports scan_en]
    set last_pin     ""
    set last_arrival ""
    set enables      [get_pins */SE]
    foreach pin $enables {
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {$last_arrival eq "" || $arrival > $last_arrival} {
            set last_pin     $pin
            set last_arrival $arrival
        }
    }
    puts $figures [list scan_enables [llength $enables]]
    report_checks -from [get_ports scan_en] -to $last_pin -path_delay max {*}$report_format \
        > $record_dir/scan_en.rpt

    close $figures
    set report_dir $record_dir
} else {
    set report_dir $::env(RECORD_FROM)
}

# ----------------------------------------------------------------------------
# Reading the reports back
# ----------------------------------------------------------------------------

proc report_lines {name} {
    set path $::report_dir/$name
    if {![file exists $path]} {
        fail "no report $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    split [string trimright $text \n] \n
}

# Every line of the figures is a Tcl list: a known key, then its values.
set figure_shapes {
    layout 1 parasitics 1 mode 1 corner 1 no_view 2 worst_setup 1 worst_hold 1 near_setup 4 near_hold 4
    registers 3 register_centre 2 latest_register 3 typical_register 3 clock_pin 3 trunk_buffer 4
    scan_enables 1
}
set figures {}
set trunk   {}
set number  0
foreach line [report_lines figures.rpt] {
    incr number
    if {[catch {lassign $line key}] || ![dict exists $figure_shapes $key]
        || [llength $line] != [dict get $figure_shapes $key] + 1} {
        fail "figures.rpt line $number is not understood: $line"
    }
    if {$key eq "trunk_buffer"} {
        lappend trunk [lrange $line 1 end]
    } else {
        dict set figures $key [lrange $line 1 end]
    }
}
dict for {key shape} $figure_shapes {
    if {$key ne "trunk_buffer" && ![dict exists $figures $key]} {
        fail "figures.rpt has no $key"
    }
}
if {![llength $trunk]} {
    fail "figures.rpt has no trunk buffer"
}
if {[lindex [dict get $figures corner] 0] ne $corner} {
    fail "the reports are of corner [dict get $figures corner], not $corner"
}
lassign [dict get $figures no_view] count masters
if {$count != 0} {
    fail "$count cells of the layout have no timing view ([join $masters {, }])"
}

# Lines of report_checks -format full_clock_expanded -fields fanout
set pin_line   {^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+) \(([^()]+)\)$}
set event_line {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \(\w+\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|max_delay|min_delay|time borrowed from endpoint)$}
set total_line {^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$}
set warnings   {}

# One dictionary a path: its header, its lines in order and its totals.
# A line of no known form, or a path that lacks a part, stops the record.
proc read_paths {name} {
    set paths   {}
    set path    {}
    set pending ""
    set number  0
    set none    0
    foreach line [report_lines $name] {
        incr number
        set where "$name line $number"
        if {$pending ne ""} {
            if {![regexp {^\s+\((.*)\)$} $line -> text]} {
                fail "$where: the $pending has no description"
            }
            dict set path ${pending}_kind $text
            set pending ""
            continue
        }
        if {[string trim $line] eq ""} {
            continue
        }
        if {$line eq "No paths found."} {
            set none 1
            continue
        }
        if {[regexp {^\[WARNING (\S+)\] (.*)$} $line -> code text]} {
            dict set ::warnings $code $text
            continue
        }
        if {[regexp {^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$} $line -> key object text]} {
            set key [string tolower $key]
            if {$key eq "startpoint"} {
                if {[dict size $path]} {
                    fail "$where: the path before has no slack"
                }
                set path [dict create lines {} section launch]
            } elseif {![dict size $path]} {
                fail "$where: an endpoint without a startpoint"
            }
            dict set path $key $object
            if {$text eq ""} {
                set pending $key
            } else {
                dict set path ${key}_kind $text
            }
            continue
        }
        if {![dict size $path]} {
            fail "$where: a line outside a path: $line"
        }
        if {[regexp {^Path Group: (.+)$} $line -> group]} {
            dict set path group $group
        } elseif {[regexp {^Path Type: (max|min)$} $line -> type]} {
            dict set path type $type
        } elseif {[regexp {^Fanout\s+Delay\s+Time\s+Description$} $line] || [regexp {^-+$} $line]} {
            continue
        } elseif {[regexp $::event_line $line -> delay time text]} {
            dict lappend path lines [list event [dict get $path section] $delay $time $text]
        } elseif {[regexp $::pin_line $line -> fanout delay time edge pin cell]} {
            dict lappend path lines [list pin [dict get $path section] $delay $time $pin $cell $fanout]
        } elseif {[regexp $::total_line $line -> time text]} {
            switch -glob $text {
                "data arrival time" {
                    if {![dict exists $path arrival]} {
                        dict set path arrival $time
                        dict set path section capture
                    }
                }
                "data required time" {
                    if {![dict exists $path required]} {
                        dict set path required $time
                    }
                }
                slack* {
                    foreach part {startpoint_kind endpoint_kind group type arrival required} {
                        if {![dict exists $path $part]} {
                            fail "$where: the path to [dict get $path endpoint] has no $part"
                        }
                    }
                    dict set path slack $time
                    lappend paths [summarize $path $where]
                    set path {}
                }
            }
        } else {
            fail "$where is not understood: [string trim $line]"
        }
    }
    if {[dict size $path] || $pending ne ""} {
        fail "$name ends inside a path"
    }
    if {![llength $paths] && !$none} {
        fail "$name holds neither a path nor the timer's word that there is none"
    }
    return $paths
}

# Adds the clock arrivals at both ends, the reconvergence credit, the data
# delay, the end pin and the class. The launch clock ends at the startpoint's
# clock pin, or for an input at the reference pin of its external delay.
proc summarize {path where} {
    set start        [dict get $path startpoint]
    set is_input     [string match "input port*" [dict get $path startpoint_kind]]
    set launch_edge  0.0
    set capture_edge 0.0
    set launch       ""
    set capture      ""
    set credit       0.0
    set data_start   ""
    set clock_lines  {}
    set data_lines   {}
    foreach line [dict get $path lines] {
        lassign $line form section delay time text
        set is_edge [regexp {^clock \S+ \((rise|fall) edge\)$} $text]
        if {$section eq "launch" && $form eq "event"} {
            if {$is_edge} {
                set launch_edge $time
            } elseif {$text eq "input external delay"} {
                if {[llength $data_lines]} {
                    set launch [expr {[lindex $data_lines end 3] - $launch_edge}]
                }
                set clock_lines $data_lines
                set data_lines  {}
                set data_start  $time
            }
        } elseif {$section eq "launch"} {
            lappend data_lines $line
            if {!$is_input && $data_start eq "" && [string first $start/ $text] == 0} {
                set launch      [expr {$time - $launch_edge}]
                set clock_lines $data_lines
                set data_lines  {}
                set data_start  $time
            }
        } elseif {$form eq "event" && $is_edge} {
            set capture_edge $time
        } elseif {$form eq "event" && $text eq "clock reconvergence pessimism"} {
            set credit $delay
        } elseif {$form eq "pin"} {
            set capture [expr {$time - $capture_edge}]
        }
    }
    if {$data_start eq "" || ![llength $data_lines]} {
        fail "$where: the path from $start has no data lines"
    }
    lassign [lindex $data_lines 0] - - - - start_pin start_cell
    lassign [lindex $data_lines end] - - - - end_pin end_cell
    if {!$is_input} {
        set start_cell [lindex $clock_lines end 5]
    }
    dict set path launch      $launch
    dict set path capture     $capture
    dict set path credit      $credit
    dict set path data        [expr {[dict get $path arrival] - $data_start}]
    dict set path clock_lines $clock_lines
    dict set path end_pin     $end_pin

    regexp {clocked by (\S+)$} [dict get $path startpoint_kind] -> launch_clock
    regexp {clocked by (\S+)$} [dict get $path endpoint_kind] -> capture_clock
    if {[info exists launch_clock] && [info exists capture_clock] && $launch_clock ne $capture_clock} {
        set class crossing
    } elseif {$is_input || [string match "output port*" [dict get $path endpoint_kind]]} {
        set class port
    } elseif {[string match fakeram* $start_cell]} {
        set class "SRAM output"
    } elseif {[string match u_hold_ctrl.hold_*_q* $start]} {
        set class "hold fan-out"
    } elseif {[string match fakeram* $end_cell]} {
        set class "SRAM input"
    } elseif {[string match */SI $end_pin]} {
        set class "scan link"
    } else {
        set class datapath
    }
    dict set path class $class
    return $path
}

# Sums the clock path of a register's report by stage: the trunk to the
# root, the tree above a clock gate, the gate, the tree below it, and the
# leaf buffer with the wire to the register.
set stages {trunk tree gate gated leaf}

proc clock_stages {name} {
    set paths [read_paths $name]
    if {![llength $paths]} {
        fail "$name holds no path"
    }
    set lines [dict get [lindex $paths 0] clock_lines]
    if {[llength $lines] < 2} {
        fail "$name has no clock path"
    }
    set trunk_names [lmap buffer $::trunk { lindex $buffer 0 }]
    set root        [lindex $trunk_names end]
    set sums        [dict create]
    foreach stage $::stages {
        dict set sums $stage [list 0.0 0]
    }
    set gated    0
    set in_trunk 1
    set last     [expr {[llength $lines] - 1}]
    set index    0
    foreach line $lines {
        lassign $line - - delay time pin cell
        set inst  [regsub {/[^/]+$} $pin {}]
        set level 1
        if {$in_trunk && $cell eq "in"} {
            set stage trunk
            set level 0
        } elseif {$in_trunk && $inst in $trunk_names} {
            set stage trunk
            set in_trunk [expr {$inst ne $root}]
        } elseif {$in_trunk} {
            fail "$name: the clock path leaves the trunk at $pin before the root $root"
        } elseif {$index == $last} {
            set stage leaf
            set level 0
        } elseif {$index == $last - 1 && [string match BUF* $cell]} {
            set stage leaf
        } elseif {[string match ICG* $cell]} {
            set stage gate
            set gated 1
        } elseif {[string match BUF* $cell]} {
            set stage [expr {$gated ? "gated" : "tree"}]
        } else {
            fail "$name: clock path cell $cell at $pin is of no known stage"
        }
        lassign [dict get $sums $stage] sum count
        dict set sums $stage [list [expr {$sum + $delay}] [expr {$count + $level}]]
        incr index
    }
    if {$in_trunk} {
        fail "$name: the clock path does not pass the root $root"
    }
    set levels [tcl::mathop::+ {*}[lmap stage $::stages { lindex [dict get $sums $stage] 1 }]]
    dict set sums total [list [lindex $lines end 3] $levels]
    return $sums
}

# Aligns the columns of a table for the record.
proc table {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach cell $row {
            set width [string length $cell]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    lmap row $rows {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        string trimright [join $cells "  "]
    }
}

proc path_row {path} {
    list [ps [dict get $path slack]] [ps [dict get $path launch]] [ps [dict get $path capture]] \
        [ps [dict get $path credit]] [ps [dict get $path data]] [dict get $path class] \
        [dict get $path startpoint] [dict get $path end_pin]
}

proc ps {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.1f $value
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record {}
lappend record "Timing record of mode $mode at $corner" \
    "Layout      [dict get $figures layout]" \
    "Parasitics  [dict get $figures parasitics]" ""
lappend record [format "Worst setup slack %s ps, worst hold slack %s ps" \
                    [ps [dict get $figures worst_setup]] [ps [dict get $figures worst_hold]]]
foreach kind {setup hold} {
    lassign [dict get $figures near_$kind] first first_count second second_count
    lappend record [format "%s endpoints under %s / %s ps: %d / %d" [string totitle $kind] \
                        $first $second $first_count $second_count]
}
lappend record ""

# Worst endpoints
set side_name [dict get {max setup min hold} $side]
set worst [lsort -real -index 1 [lmap path [read_paths worst.rpt] { list $path [dict get $path slack] }]]
if {[llength $worst] < 10} {
    fail "worst.rpt holds [llength $worst] paths, fewer than ten"
}
set columns [list {Slack ps} {Launch ps} {Capture ps} {CRPR ps} {Data ps} Class Start End]
set rows [list [list Rank {*}$columns]]
set rank 0
foreach item [lrange $worst 0 9] {
    lappend rows [list [incr rank] {*}[path_row [lindex $item 0]]]
}
lappend record "Ten worst $side_name endpoints" {*}[table $rows] ""

# Worst path of each group
set group_names {
    sram_output "from an SRAM"  sram_input  "to an SRAM"   hold_fanout "from the hold registers"
    input_port  "from an input" output_port "to an output" pclk_to_clk "pclk to clk"
    clk_to_pclk "clk to pclk"   scan_input  "to a scan input"
}
set rows [list [list Group {*}$columns]]
dict for {group label} $group_names {
    set paths [lsort -real -index 1 [lmap path [read_paths group_$group.rpt] { list $path [dict get $path slack] }]]
    if {![llength $paths]} {
        lappend rows [list $label "no path"]
        continue
    }
    lappend rows [list $label {*}[path_row [lindex $paths 0 0]]]
}
lappend record "Worst $side_name path of each group" {*}[table $rows] ""

# Insertion by stage
set stage_names {
    trunk "trunk to the root" tree "tree above the gate" gate "clock gate"
    gated "tree below the gate" leaf "leaf buffer and wire" total total
}
set rows [list [list Stage Levels "Latest: early" late mid Levels "Typical: early" late mid]]
set stage_sums {}
foreach label {latest typical} {
    lassign [dict get $figures ${label}_register] pin early late
    set early_sums [clock_stages clock_${label}_early.rpt]
    set late_sums  [clock_stages clock_${label}_late.rpt]
    foreach {sums arrival} [list $early_sums $early $late_sums $late] {
        if {abs([lindex [dict get $sums total] 0] - $arrival) > 0.05} {
            fail "the clock path of $pin sums to [lindex [dict get $sums total] 0] ps, its arrival is $arrival ps"
        }
    }
    dict set stage_sums $label [list $early_sums $late_sums]
}
dict for {stage label} $stage_names {
    set row [list $label]
    foreach label {latest typical} {
        lassign [dict get $stage_sums $label] early_sums late_sums
        lassign [dict get $early_sums $stage] early levels
        set late [lindex [dict get $late_sums $stage] 0]
        lappend row $levels [ps $early] [ps $late] [ps [expr {($early + $late) / 2}]]
    }
    lappend rows $row
}
lappend record "Insertion delay of $clock_name by stage, ps" {*}[table $rows]
foreach label {latest typical} {
    lappend record "  $label register [lindex [dict get $figures ${label}_register] 0]"
}
lassign [dict get $figures registers] - count mean
lappend record [format "  %d registers of %s, mean arrival %.1f ps (midway between early and late)" $count $clock_name $mean] ""

# Trunk geometry
lassign [dict get $figures clock_pin] - x y
lassign [dict get $figures register_centre] centre_x centre_y
set rows [list [list Point Cell "x um" "y um" "Step um"]]
lappend rows [list "$clock_name pin" - [format %.1f $x] [format %.1f $y] -]
set length 0.0
foreach buffer $trunk {
    lassign $buffer name master next_x next_y
    set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set length [expr {$length + $step}]
    lappend rows [list $name $master [format %.1f $next_x] [format %.1f $next_y] [format %.1f $step]]
    set x $next_x
    set y $next_y
}
lappend rows [list "register centre" - [format %.1f $centre_x] [format %.1f $centre_y] \
                  [format %.1f [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]]
lappend record "Trunk of $clock_name, Manhattan steps between cell centres" {*}[table $rows]
lappend record [format "  %.1f um from the pin to the root %s" $length [lindex $trunk end 0]] ""

set scan_paths [read_paths scan_en.rpt]
if {![llength $scan_paths]} {
    fail "scan_en.rpt holds no path"
}
set scan_path [lindex $scan_paths 0]
lappend record [format "scan_en reaches %d scan enables, the last (%s) %.1f ps after the port" \
                    [dict get $figures scan_enables] [dict get $scan_path end_pin] [dict get $scan_path data]]

dict for {code text} $warnings {
    lappend record "Timer warning $code: $text"
}

set channel [open $record_dir/record.txt w]
puts $channel [join $record \n]
close $channel
puts [join $record \n]
puts "PASS  timing record of $corner in $record_dir/record.txt"
