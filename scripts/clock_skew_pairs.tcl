# ============================================================================
# clock_skew_pairs.tcl  Clock arrival spreads and their pin pairs
# ============================================================================

proc require_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}

set def_file    [require_env MEASURE_DEF]
set spef_file   [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
set sdc_file    [require_env MEASURE_SDC]
set corner      [require_env MEASURE_CORNER]
set mode        [require_env MEASURE_MODE]
set out_file    [require_env MEASURE_OUT]
set macro       [require_env MACRO]
set macro_clock_pins [require_env MACRO_CLOCK_PINS]

if {![file readable $def_file]} {
    error "layout '$def_file' cannot be read"
}

# Spreads of a few ps mean nothing on estimated wires, so only sign-off's
# own extraction of this very layout is taken.
if {$spef_file eq "" || ![file readable $spef_file]} {
    error "no extraction of '$def_file' to read ('$spef_file')"
}
if {[file mtime $spef_file] < [file mtime $def_file]} {
    error "extraction '$spef_file' is older than the layout '$def_file'"
}

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------

read_lef [require_env TECH_LEF]
foreach lef [require_env CELL_LEFS] {
    read_lef $lef
}
read_lef [require_env MACRO_LEF]
foreach lib [require_env MEASURE_LIB_FILES] {
    read_liberty $lib
}

read_def $def_file
read_spef $spef_file

source [file join [file dirname [file normalize [info script]]] parasitic_cover.tcl]
lassign [parasitic_cover] open missing
if {[llength $missing]} {
    error "parasitics do not cover the layout: [llength $missing] drivers, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set macro_cells [get_cells -hierarchical -filter "ref_name==$macro"]
if {![llength $macro_cells]} {
    error "no instance of $macro in the layout"
}
set macro_names {}
foreach cell $macro_cells {
    dict set macro_names [get_full_name $cell] 1
}

proc on_macro {pin} {
    dict exists $::macro_names [get_full_name [get_cells -of_objects $pin]]
}

# Each sink is kept as kind, pin and clock, with the edge that clocks it.
# The bank macro's Liberty times both of its clocks on the rising edge.
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins [get_full_name $pin] 1
}

set sinks {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            if {[on_macro $pin]} {
                continue
            }
            set name [get_full_name $pin]
            lappend sinks [list [expr {[dict exists $latch_pins $name] ? "latch" : "flop"}] $name $clock_name $edge]
        }
    }
}
foreach cell $macro_cells {
    foreach pin_name $macro_clock_pins {
        set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
        if {![llength $pin]} {
            error "[get_full_name $cell] has no pin $pin_name"
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            error "no clock reaches [get_full_name $pin]"
        }
        foreach clock $clocks {
            lappend sinks [list macro [get_full_name $pin] [get_name $clock] rise]
        }
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc number {value} {
    expr {[finite $value] ? [format %.3f $value] : "none"}
}

# Latency of the clocking edge at a pin, early and late, in ps. One clock
# must reach the pin, since the pin's arrivals are taken over all clocks.
proc latency {name clock_name edge} {
    set pin    [get_pins $name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne [list $clock_name]} {
        error "$name is reached by the clocks '$clocks', not by $clock_name alone"
    }
    set clock [get_clocks $clock_name]
    set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property $clock period] / 2.0}]
    set values {}
    foreach side {max min} {
        set value [get_property $pin arrival_${side}_$edge]
        lappend values [expr {[finite $value] ? $value - $edge_time : "none"}]
    }
    return $values
}

# The waveforms must be the default ones for the edge times above.
foreach clock [all_clocks] {
    set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
    set period   [get_property $clock period]
    if {abs([lindex $waveform 0]) > 1e-3 || abs([lindex $waveform 1] - $period / 2.0) > 1e-3} {
        error "[get_name $clock] has the waveform '$waveform', not 0 and half its period"
    }
}

# With the derates of the constraints
set derated {}
foreach sink $sinks {
    lassign $sink kind name clock edge
    dict set derated $name,$clock [latency $name $clock $edge]
}

# ----------------------------------------------------------------------------
# Tree above the rising-edge sinks
# ----------------------------------------------------------------------------

# A port is returned as its top-level pin.
proc net_driver {pin} {
    set net     [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
        lappend drivers [sta::find_pin [get_full_name $port]]
    }
    if {[llength $drivers] != 1} {
        error "the net of [get_full_name $pin] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc clock_input {driver clock} {
    set cell [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $cell] is_inverter]} {
        error "[get_full_name $cell] inverts the clock $clock"
    }
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
            lappend inputs $pin
        }
    }
    if {[llength $inputs] != 1} {
        error "[get_full_name $cell] takes $clock on [llength $inputs] inputs"
    }
    return [lindex $inputs 0]
}

# Each pin is linked to the driver of its clock, up to the port, with the
# derated rising arrival at every driver. Two sinks share the tree down to
# their last common driver, whose early and late arrivals differ by the
# common-path credit that timing gives a pair of them.
set tree         {}
set tree_arrival {}
foreach sink $sinks {
    lassign $sink kind name clock edge
    if {$edge ne "rise"} {
        continue
    }
    set child $name
    set pin   [get_pins $name]
    while {1} {
        set driver [net_driver $pin]
        set driver_name [get_full_name $driver]
        dict set tree $clock,$child $driver_name
        if {[dict exists $tree $clock,$driver_name]} {
            break
        }
        set late  [get_property $driver arrival_max_rise]
        set early [get_property $driver arrival_min_rise]
        if {![finite $late] || ![finite $early]} {
            error "$driver_name carries no rising arrival of $clock"
        }
        dict set tree_arrival $clock,$driver_name [list $late $early]
        if {[get_property $driver is_port]} {
            dict set tree $clock,$driver_name -
            break
        }
        set child $driver_name
        set pin   [clock_input $driver $clock]
    }
}

# ----------------------------------------------------------------------------
# Paths at the macro pins
# ----------------------------------------------------------------------------

# The worst setup and hold path into the macro inputs, by the macro clock
# pin that checks them, and out of the read data. These carry the derates
# of the constraints, as sign-off times them.
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock]
    return [expr {[llength $clock_pins] ? [get_full_name [lindex $clock_pins 0]] : "none"}]
}

set macro_inputs  {}
set macro_outputs {}
foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_name $pin] in $macro_clock_pins} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend macro_inputs $pin
        } elseif {$direction eq "output"} {
            lappend macro_outputs $pin
        }
    }
}

# Path ends are read at once, since a later timing update frees them.
proc path_line {side pin_name check end} {
    set start [get_property $end startpoint]
    list path $side $pin_name $check [number [get_property $end slack]] [get_full_name $start] \
        [get_full_name [get_property $end endpoint]] [clock_pin_of $start] \
        [get_full_name [get_property $end endpoint_clock_pin]]
}

set path_lines {}
foreach {check side} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -to $macro_inputs -path_delay $side -endpoint_path_count 1 \
                     -group_path_count [llength $macro_inputs] -sort_by_slack] {
        set pin_name [lindex [split [get_full_name [get_property $end endpoint_clock_pin]] /] end]
        if {![dict exists $worst $pin_name]} {
            dict set worst $pin_name [path_line into $pin_name $check $end]
        }
    }
    foreach pin_name $macro_clock_pins {
        if {[dict exists $worst $pin_name]} {
            lappend path_lines [dict get $worst $pin_name]
        }
    }
    set ends [find_timing_paths -through $macro_outputs -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
        lappend path_lines [path_line out rclk $check [lindex $ends 0]]
    }
}

# ----------------------------------------------------------------------------
# Arrivals without derates
# ----------------------------------------------------------------------------

unset_timing_derate
set plain {}
foreach sink $sinks {
    lassign $sink kind name clock edge
    dict set plain $name,$clock [latency $name $clock $edge]
}

# ----------------------------------------------------------------------------
# Spreads and their pairs
# ----------------------------------------------------------------------------

# late: latest late arrival less the earliest, without derates
# midway: the mean of early and late with derates, as sign-off takes it
# bound: latest derated late arrival less the earliest derated early one
proc figure {definition key} {
    lassign [dict get $::plain $key] plain_late plain_early
    lassign [dict get $::derated $key] late early
    set middle [expr {[finite $late] && [finite $early] ? ($late + $early) / 2.0 : "none"}]
    switch $definition {
        late   { return [list $plain_late $plain_late] }
        midway { return [list $middle $middle] }
        bound  { return [list $early $late] }
    }
}

# A pair is linked where a timing path runs between the two instances.
proc linked {first second} {
    set first_cell  [get_cells -of_objects [get_pins $first]]
    set second_cell [get_cells -of_objects [get_pins $second]]
    foreach {from to} [list $first_cell $second_cell $second_cell $first_cell] {
        if {[llength [find_timing_paths -from $from -to $to -path_delay min_max -group_path_count 1]]} {
            return yes
        }
    }
    return no
}

set sets {flops {flop} flops_latches {flop latch} flops_macros {flop macro}}
set spread_lines {}
foreach clock [lsort -unique [lmap sink $sinks {lindex $sink 2}]] {
    foreach {set_name kinds} $sets {
        foreach definition {late midway bound} {
            set least ""
            set most  ""
            set count 0
            foreach sink $sinks {
                lassign $sink kind name sink_clock edge
                if {$sink_clock ne $clock || $kind ni $kinds} {
                    continue
                }
                lassign [figure $definition $name,$clock] low high
                if {![finite $low] || ![finite $high]} {
                    error "$name has no $edge arrival of $clock"
                }
                incr count
                if {$least eq "" || $low < [lindex $least 0]} {
                    set least [list $low $name]
                }
                if {$most eq "" || $high > [lindex $most 0]} {
                    set most [list $high $name]
                }
            }
            if {!$count} {
                continue
            }
            lassign $least low early_pin
            lassign $most high late_pin
            lappend spread_lines [list spread $clock $set_name $definition $count \
                [format %.3f [expr {$high - $low}]] $early_pin [format %.3f $low] \
                $late_pin [format %.3f $high] [linked $early_pin $late_pin]]
        }
    }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set out [open $out_file.tmp w]
puts $out [join [list session $corner $mode "sign-off extraction $spef_file" $def_file $sdc_file] \t]
foreach sink $sinks {
    lassign $sink kind name clock edge
    lassign [dict get $plain $name,$clock] plain_late plain_early
    lassign [dict get $derated $name,$clock] late early
    puts $out [join [list sink $kind $clock $edge $name [number $plain_late] [number $plain_early] \
                         [number $late] [number $early]] \t]
}
dict for {key parent} $tree {
    set comma [string first , $key]
    set clock [string range $key 0 [expr {$comma - 1}]]
    set name  [string range $key [expr {$comma + 1}] end]
    if {[dict exists $tree_arrival $key]} {
        lassign [dict get $tree_arrival $key] late early
        puts $out [join [list tree $clock $name $parent [number $late] [number $early]] \t]
    } else {
        puts $out [join [list tree $clock $name $parent] \t]
    }
}
foreach line $spread_lines {
    puts $out [join $line \t]
}
foreach line $path_lines {
    puts $out [join $line \t]
}
close $out
file rename -force $out_file.tmp $out_file
puts "clock_skew_pairs: $corner $mode, [llength $sinks] sinks, [dict size $tree_arrival] tree drivers, [llength $spread_lines] spreads, [llength $path_lines] paths"
