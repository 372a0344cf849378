# ============================================================================
# hold_buffers.tcl  Hold buffers of a layout by what they delay
# ============================================================================
# CHECK_DEF names the layout.

source flow/flow.tcl

foreach file $lef_files {
    read_lef $file
}
if {![file exists $::env(CHECK_DEF)]} {
    puts "FAIL  no layout $::env(CHECK_DEF)"
    exit 1
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    puts "FAIL  $::env(CHECK_DEF) is not understood: $message"
    exit 1
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Standard cells and hold buffers
# ----------------------------------------------------------------------------

set cells   0
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set buffers [$inst getName] $inst
    }
}
if {$cells == 0} {
    puts "FAIL  no standard cells in $::env(CHECK_DEF)"
    exit 1
}

# ----------------------------------------------------------------------------
# Ends of each chain
# ----------------------------------------------------------------------------

proc buffer_pins {inst} {
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        puts "FAIL  hold buffer [$inst getName] ([[$inst getMaster] getName]) is not connected as a buffer"
        exit 1
    }
    list $input $output
}

# Loads past the chain that starts at a buffer: SI pins of scan flops, other
# cell pins and output ports. Buffers of one chain share their results.
proc chain_ends {inst} {
    set name [$inst getName]
    if {[dict exists $::ends $name]} {
        return [dict get $::ends $name]
    }
    set scan   0
    set port   0
    set others 0
    set net [[lindex [buffer_pins $inst] 1] getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set port 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $::buffers [$load getName]]} {
            lassign [chain_ends $load] load_scan load_port load_others
            set scan   [expr {$scan || $load_scan}]
            set port   [expr {$port || $load_port}]
            set others [expr {$others || $load_others}]
        } elseif {[string match SDFH* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            set scan 1
        } else {
            set others 1
        }
    }
    dict set ::ends $name [list $scan $port $others]
    return [list $scan $port $others]
}

# Whether the chain through a buffer starts at an input port.
proc chain_from_port {inst} {
    set net [[lindex [buffer_pins $inst] 0] getNet]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[dict exists $::buffers [$driver getName]]} {
                return [chain_from_port $driver]
            }
            return 0
        }
    }
    puts "FAIL  the chain through hold buffer [$inst getName] has no driver"
    exit 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# A buffer whose chain reaches an SI pin is counted as a scan link even
# where the chain also feeds logic or lies on a port path. The NOTE line
# gives how many such buffers there are.
set ends {}
lassign [port_paths] port_cells port_nets port_registers
set classes {"scan link" {} port {} functional {}}
set shared 0
dict for {name inst} $buffers {
    lassign [chain_ends $inst] scan port others
    set on_port [expr {$port || [chain_from_port $inst] || [dict exists $port_cells $name]}]
    if {$scan} {
        set class "scan link"
        if {$on_port || $others} {
            incr shared
        }
    } elseif {$on_port} {
        set class port
    } else {
        set class functional
    }
    set masters [dict get $classes $class]
    dict incr masters [regsub {_ASAP7_75t} [[$inst getMaster] getName] {}]
    dict set classes $class $masters
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc class_line {label masters} {
    set count 0
    set parts {}
    foreach master [lsort [dict keys $masters]] {
        incr count [dict get $masters $master]
        lappend parts "$master [dict get $masters $master]"
    }
    format "%-12s %6d  %s" $label $count [join $parts ", "]
}

set all {}
dict for {class masters} $classes {
    puts "HOLD  [class_line $class $masters]"
    dict for {master count} $masters {
        dict incr all $master $count
    }
}
puts "HOLD  [class_line total $all]"
puts "NOTE  $shared scan link buffers also feed logic or lie on a port path"
puts [format "PASS  %d hold buffers among %d standard cells of %s" [dict size $buffers] $cells $::env(CHECK_DEF)]
