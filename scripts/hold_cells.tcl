# ============================================================================
# hold_cells.tcl  Hold repair cells of a layout and their causes
# ============================================================================

set def_file [expr {[info exists ::env(MEASURE_DEF)] ? $::env(MEASURE_DEF) : ""}]
if {![file readable $def_file]} {
    error "layout '$def_file' cannot be read"
}
source [file join [file dirname [info script]] .. flow setup.tcl]

set out_file      [require_env MEASURE_OUT]
set name_patterns [require_env HOLD_CELL_NAMES]
set delay_masters [require_env HOLD_DELAY_MASTERS]
set cross_clocks  [require_env MEASURE_CROSS_CLOCKS]

read_def $def_file
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Functional clocks tell the domains apart, and no parasitics are needed
# to follow paths.
set ::clock_tree_built 1
read_sdc [require_env MEASURE_SDC]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc matches_any {text patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $text]} {
            return 1
        }
    }
    return 0
}

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] {get_name $clock}
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# Fill and decap (class CORE SPACER) and taps (CORE WELLTAP) are not
# standard cells here, and macros (BLOCK) are counted apart.
set cell_area   0.0
set cell_count  0
set excluded    [dict create]
set macros      [dict create]
set candidates  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        dict set macros [string map {\\ ""} [$inst getName]] 1
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || ![string match CORE* $type]} {
        dict incr excluded $type
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    set name [string map {\\ ""} [$inst getName]]
    if {[matches_any $name $name_patterns] || [matches_any [$master getName] $delay_masters]} {
        lappend candidates [list $name [$master getName] [master_area $master]]
    }
}

# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

# Registers and their clock pins, for the capture side of each path
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
}

set out [open $out_file.tmp w]
puts $out [join [list cells $cell_count [format %.4f $cell_area]] \t]
dict for {type count} $excluded {
    puts $out [join [list excluded $type $count] \t]
}

foreach candidate $candidates {
    lassign $candidate name master area
    set cell    [get_cells $name]
    set inputs  [get_pins -of_objects $cell -filter "direction==input"]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "$name ($master) is not a single-input delay cell"
    }

    set ends   [get_fanout -from $outputs -endpoints_only]
    set starts [get_fanin -to $inputs -startpoints_only]

    # Macro input pins, scan inputs and lockup latches among the ends
    set macro_pins {}
    set scan_pins  {}
    set capture    {}
    foreach end $ends {
        if {[get_property $end is_port]} {
            continue
        }
        set end_cell [get_cells -of_objects $end]
        set end_name [get_full_name $end_cell]
        if {[dict exists $macros $end_name]} {
            lappend macro_pins [get_full_name $end]
        } elseif {[get_property $end lib_pin_name] eq "SI" || [dict exists $latches $end_name]} {
            lappend scan_pins [get_full_name $end]
        }
        foreach clock_pin [get_pins -of_objects $end_cell -filter is_register_clock] {
            lappend capture {*}[clock_names $clock_pin]
        }
    }

    # Launching clocks of the registers that start the paths through it
    set launch {}
    foreach start $starts {
        if {![get_property $start is_port]} {
            lappend launch {*}[clock_names $start]
        }
    }
    set launch  [lsort -unique $launch]
    set capture [lsort -unique $capture]
    set crossing {}
    foreach from $launch {
        foreach to $capture {
            if {$from ne $to && $from in $cross_clocks && $to in $cross_clocks} {
                lappend crossing "$from>$to"
            }
        }
    }

    # One cause a cell, in this order
    if {[llength $macro_pins]} {
        set cause  macro_pin
        set detail [lindex $macro_pins 0]
    } elseif {[llength $scan_pins]} {
        set cause  scan
        set detail [lindex $scan_pins 0]
    } elseif {[llength $crossing]} {
        set cause  cross_domain
        set detail [join $crossing ,]
    } else {
        set cause  other
        set detail "[join $launch ,]>[join $capture ,] [llength $ends] ends"
    }
    puts $out [join [list hold $name $master [format %.4f $area] $cause $detail] \t]
}
close $out
file rename -force $out_file.tmp $out_file
puts "hold_cells: $cell_count standard cells, [llength $candidates] hold cells"
