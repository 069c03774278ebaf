# ============================================================================
# repair.tcl  Setup and hold repair behind the clock tree
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_corners $::env(REPAIR_CORNERS)

read_db [require_env IN_ODB]

# Settings of the router's own repair come from its hook.
source [require_env REPAIR_HOOK]

# The tree is built, so the constraints give propagated clocks and port
# budgets against the registers' mean arrival.
set ::clock_tree_built 1
set mode [require_env REPAIR_MODE]
read_sdc [require_env [string toupper $mode]_SDC]

set block      [ord::get_db_block]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/repair_$mode.txt w]

# Port nets
# Setup repair once moved a load onto an input port's net, past its port
# buffer, which leaves the port without a buffer of its own. Every net on a
# port is therefore held as it is from here on.
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        [$bterm getNet] setDoNotTouch 1
    }
}

set_wire_rc -clock  -layer [require_env CTS_WIRE_LAYER]
set_wire_rc -signal -layer [require_env SIGNAL_WIRE_LAYER]
estimate_parasitics -placement

note $out "mode $mode, before repair"
timing_figures $out

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Slew and load behind the tree, then setup in the functional mode alone,
# since shift runs at a tenth of the pipe clock rate
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin [require_env SETUP_MARGIN]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

repair_timing -hold -hold_margin [require_env HOLD_MARGIN]

# Hold cells of this repair, by what their path ends at
set hold_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend hold_cells $inst
    }
}

# Cause of a hold cell, from the ends that its output reaches and the
# clocks that launch its input: a macro pin, a scan input, a path between
# clocks, or a path within one
proc clock_names {pins} {
    set names {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            foreach clock [get_property $clock_pin clocks] {
                lappend names [get_name $clock]
            }
        }
    }
    lsort -unique $names
}

proc hold_cause {inst} {
    set output [get_pins [iterm_name [output_iterm $inst]]]
    set input  [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
    set ends   [get_fanout -from $output -endpoints_only]
    foreach end $ends {
        if {![get_property $end is_port]
            && [get_property [get_cells -of_objects $end] ref_name] eq $::env(MACRO)} {
            return "macro pin"
        }
    }
    foreach end $ends {
        if {![get_property $end is_port] && [get_property $end lib_pin_name] eq "SI"} {
            return "scan"
        }
    }
    set launch  [clock_names [get_fanin -to $input -startpoints_only]]
    set capture [clock_names $ends]
    if {[llength [lsort -unique [concat $launch $capture]]] > 1} {
        return "crossing"
    }
    return "one clock"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set causes {}
set areas  {}
set list_file [open $report_dir/hold_cells_$mode.txt w]
foreach inst $hold_cells {
    set cause  [hold_cause $inst]
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr causes $cause
    dict set areas $cause [expr {[dict exists $areas $cause] ? [dict get $areas $cause] + $area : $area}]
    puts $list_file [format "%-40s %-24s %s" [$inst getName] [$master getName] $cause]
}
close $list_file

set cell_area [standard_cell_area]
note $out ""
note $out [format "%-12s %7s %10s %8s" cause cells "area um2" "share %"]
foreach cause [lsort [dict keys $causes]] {
    set area [dict get $areas $cause]
    note $out [format "%-12s %7d %10.2f %8.2f" $cause [dict get $causes $cause] $area \
        [expr {100.0 * $area / $cell_area}]]
}
note $out [format "%-12s %7s %10.2f" "cell area" "" $cell_area]

# ----------------------------------------------------------------------------
# Legal placement and figures
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

note $out ""
note $out "mode $mode, after repair"
timing_figures $out
close $out

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
