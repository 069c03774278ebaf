# ============================================================================
# clock_tree.tcl  Clock arrivals and slews at one corner and mode
# ============================================================================

# Layout, corner libraries and constraints
set def_file [expr {[info exists ::env(MEASURE_DEF)] ? $::env(MEASURE_DEF) : ""}]
if {![file readable $def_file]} {
    error "layout '$def_file' cannot be read"
}

# The set-up file reads the libraries that SLOW_LIB_FILES names, so that
# name carries this corner's libraries in this session.
set ::env(SLOW_LIB_FILES) $::env(MEASURE_LIB_FILES)
source [file join [file dirname [info script]] .. flow setup.tcl]

set corner      [require_env MEASURE_CORNER]
set mode        [require_env MEASURE_MODE]
set sdc_file    [require_env MEASURE_SDC]
set out_file    [require_env MEASURE_OUT]
set test_clock  [require_env MEASURE_TEST_CLOCK]
set pipe_clocks [require_env MEASURE_CLOCKS]
set interfaces  [require_env MEASURE_INTERFACES]

read_def $def_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction is taken when it is at least as new as the
# layout. A routed layout without it is extracted here, and a layout
# without wires gets the placement estimate.
proc routed_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

set spef_file [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
if {$spef_file ne "" && [file readable $spef_file] && [file mtime $spef_file] >= [file mtime $def_file]} {
    set parasitics "sign-off extraction $spef_file"
    read_spef $spef_file
} elseif {[routed_nets $block] > 0} {
    set rules   [require_env MEASURE_RCX_RULES]
    set scratch [file rootname $out_file].spef
    set parasitics "extracted with [file tail $rules]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $scratch
    read_spef $scratch
} else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
}

# Every driven net must carry parasitics, or the arrivals are guesses.
if {$parasitics ne "placement estimate"} {
    source [file join [file dirname [file normalize [info script]]] parasitic_cover.tcl]
    lassign [parasitic_cover] open missing
    if {[llength $missing]} {
        error "parasitics do not cover the layout: [llength $missing] drivers, first [lindex $missing 0]"
    }
    puts "parasitics: every driven net annotated, $open open outputs"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clock-path transition limits are noted as the constraints set them.
set clock_path_limits {}
proc note_transition_limit {command operation} {
    global clock_path_limits
    set words [lrange $command 1 end]
    if {"-clock_path" ni $words} {
        return
    }
    set value   ""
    set clocks  {}
    foreach word $words {
        if {[string is double -strict $word]} {
            set value $word
        } elseif {[string match _*_p_Clock $word] || [llength $word] > 1} {
            foreach object $word {
                lappend clocks [get_name $object]
            }
        }
    }
    lappend clock_path_limits [list $value $clocks]
}
trace add execution set_max_transition enter note_transition_limit

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Arrivals are the tree's own, without the on-chip derates that sign-off
# applies.
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Each clock port is followed through buffers, inverters, gates and muxes to
# the pins that take it as a clock. A sink remembers every port that
# reaches it, so a register behind a root mux belongs to the pipe clock on
# the mux's other input.
set flop_pins  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flop_pins [get_full_name $pin] 1
}
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins [get_full_name $pin] 1
}

# The database keeps the layout's escapes, the timer's names drop them.
proc iterm_name {iterm} {
    string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sinks      {}
set tree_pins  {}
set data_loads {}
foreach port_name [concat $pipe_clocks $test_clock] {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [iterm_name $iterm]
            set inst [$iterm getInst]
            dict set tree_pins $name 1
            if {[[$inst getMaster] isBlock]} {
                dict lappend sinks $name macro $port_name
            } elseif {[dict exists $flop_pins $name]} {
                dict lappend sinks $name flop $port_name
            } elseif {[dict exists $latch_pins $name]} {
                dict lappend sinks $name latch $port_name
            } elseif {[get_property [get_cells [$inst getName]] is_sequential]
                      && ![string match ICG* [[$inst getMaster] getName]]} {
                # A clock that reaches a data pin ends the walk there.
                dict set data_loads $name $port_name
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                        && ![dict exists $seen [[$output getNet] getName]]} {
                        dict set seen [[$output getNet] getName] 1
                        dict set tree_pins [iterm_name $output] 1
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
if {![dict size $sinks]} {
    error "no clock port of '$pipe_clocks $test_clock' reaches a register"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc finite {value} {
    expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}
}

set out [open $out_file.tmp w]
puts $out [join [list session $corner $mode $parasitics $def_file] \t]
foreach limit $clock_path_limits {
    lassign $limit value clocks
    puts $out [join [list limit $value [join $clocks ,]] \t]
}

# Sinks: kind, domain, late and early rising arrival
dict for {name entries} $sinks {
    set ports {}
    set kind  ""
    foreach {kind port} $entries {
        lappend ports $port
    }
    set domains [lsearch -all -inline -not -exact [lsort -unique $ports] $test_clock]
    set domain  [expr {[llength $domains] ? [join $domains ,] : $test_clock}]
    set pin     [get_pins $name]
    set late    [get_property $pin arrival_max_rise]
    set early   [get_property $pin arrival_min_rise]
    set clocks  [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    if {![finite $late] || ![finite $early]} {
        set late  none
        set early none
    }
    puts $out [join [list sink $kind $domain $name $late $early $clocks] \t]
}
dict for {name port} $data_loads {
    puts $out [join [list data_load $port $name] \t]
}
dict for {name flag} $flop_pins {
    if {![dict exists $sinks $name]} {
        puts $out [join [list unreached $name] \t]
    }
}

# Slew at every pin of the tree, with the clocks that it carries here
dict for {name flag} $tree_pins {
    set pin    [get_pins $name]
    set slews  {}
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[finite $value]} {
            lappend slews $value
        }
    }
    set slew   [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : "none"}]
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    puts $out [join [list tree $name $slew $clocks] \t]
}

# Port registers of each interface: flops whose D pin an input port
# reaches, and flops that drive an output port, with no flop between
foreach {interface patterns} $interfaces {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        error "interface $interface: no port matches '$patterns'"
    }
    set clock_pins {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            foreach end [get_fanout -from $port -endpoints_only] {
                if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "D"} {
                    continue
                }
                foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter is_register_clock] {
                    lappend clock_pins [get_full_name $clock_pin]
                }
            }
        } else {
            foreach start [get_fanin -to $port -startpoints_only] {
                if {![get_property $start is_port]} {
                    lappend clock_pins [get_full_name $start]
                }
            }
        }
    }
    foreach name [lsort -unique $clock_pins] {
        if {[dict exists $flop_pins $name]} {
            puts $out [join [list port_register $interface $name] \t]
        }
    }
}
close $out
file rename -force $out_file.tmp $out_file
puts "clock_tree: $corner $mode, [dict size $sinks] sinks, [dict size $tree_pins] tree pins, $parasitics"
