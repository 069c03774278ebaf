# ============================================================================
# backend.tcl  Corners, clock nets and figures for the late stages
# ============================================================================

set ::flow_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Corner libraries must be read before the wire values of the set-up file,
# which take their units from the first library, so the set-up file is
# sourced with its own library list emptied.
proc load_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    set slow_libs $::env(SLOW_LIB_FILES)
    set ::env(SLOW_LIB_FILES) ""
    uplevel #0 [list source [file join $::flow_dir setup.tcl]]
    set ::env(SLOW_LIB_FILES) $slow_libs
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin, midway between early and late, in the
# given scene
proc clock_arrival {pin_name scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 [get_pins $pin_name]
    }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]
            && $early ne "---"} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# Least, mean and largest arrival over a list of pins
proc arrival_spread {pin_names scene} {
    set values {}
    foreach pin_name $pin_names {
        set value [clock_arrival $pin_name $scene]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]
}

# Register clock pins of each clock, macros and clock gates left out
proc clock_sinks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq $::env(MACRO) || [string match ICG* $master]} {
            continue
        }
        lappend found [get_full_name $pin]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc note {out text} {
    puts $text
    puts $out $text
}

# Setup and hold slack of each scene, and the hold ends that fail in any
proc timing_figures {out} {
    note $out [format "%-10s %10s %12s %10s %12s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
    foreach scene [sta::scenes] {
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        note $out [format "%-10s %10.1f %12.1f %10.1f %12.1f" [$scene name] {*}$values]
    }
    note $out [format "%-10s %d" "hold ends" [sta::endpoint_violation_count min]]
    note $out [format "%-10s %d" "setup ends" [sta::endpoint_violation_count max]]
}

# Insertion delay and spread of each clock, scene by scene
proc clock_figures {out clocks} {
    note $out [format "%-8s %-10s %7s %9s %9s %9s %9s" clock scene sinks least mean largest spread]
    foreach clock $clocks {
        set sinks [clock_sinks $clock]
        foreach scene [sta::scenes] {
            set spread [arrival_spread $sinks [$scene name]]
            if {![llength $spread]} {
                note $out [format "%-8s %-10s %7s" $clock [$scene name] "none"]
                continue
            }
            lassign $spread least mean largest count
            note $out [format "%-8s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock [$scene name] \
                $count $least $mean $largest [expr {$largest - $least}]]
        }
    }
}

# Register clock pins behind a port group
proc port_group_pins {ports} {
    set pins {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach end $ends {
            if {[get_property $end is_port]} {
                continue
            }
            set cell [get_cells -of_objects $end]
            if {![get_property $cell is_sequential] || [get_property $cell ref_name] eq $::env(MACRO)} {
                continue
            }
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
                lappend pins [get_full_name $clock_pin]
            }
        }
    }
    return [lsort -unique $pins]
}

# Registers behind each port group, and how far they lie from their mean
proc port_register_figures {out groups} {
    note $out [format "%-18s %-10s %6s %9s %9s" interface scene regs mean "off mean"]
    foreach {name ports} $groups {
        set pins [port_group_pins $ports]
        foreach scene [sta::scenes] {
            set spread [arrival_spread $pins [$scene name]]
            if {![llength $spread]} {
                note $out [format "%-18s %-10s %6s" $name [$scene name] "none"]
                continue
            }
            lassign $spread least mean largest count
            set off [expr {max($mean - $least, $largest - $mean)}]
            note $out [format "%-18s %-10s %6d %9.1f %9.1f" $name [$scene name] $count $mean $off]
        }
    }
}

# Area of the standard cells, fillers left out
proc standard_cell_area {} {
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $total
}
