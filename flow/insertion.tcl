# ============================================================================
# insertion.tcl  Insertion pad trim on the routed layout
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_corners typical

read_db [require_env IN_ODB]

set ::clock_tree_built 1
read_sdc [require_env FUNC_SDC]
unset_timing_derate

set block      [ord::get_db_block]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/insertion.txt w]

set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]

# ----------------------------------------------------------------------------
# Insertion as the clock measurement takes it
# ----------------------------------------------------------------------------

# Mean late rising arrival over the clock's flops at TT, without derates,
# on this stage's own extraction. That extraction reads about 20% more wire
# capacitance than sign-off's, so the figure lies a little above sign-off's.
proc mean_insertion {sinks} {
    set total 0.0
    set count 0
    foreach pin $sinks {
        set value [get_property [get_pins $pin] arrival_max_rise]
        if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
            error "no clock arrival at $pin"
        }
        set total [expr {$total + $value}]
        incr count
    }
    expr {$total / $count}
}

proc extract {} {
    extract_parasitics -ext_model_file [require_env RCX_RULES] -for_timing
}

set clocks    [require_env CLOCK_INSERTION_CLOCKS]
set upper     [require_env CLOCK_TRIM_UPPER]
set least     [require_env CLOCK_INSERTION_LEAST]
set trim_list [require_env CLOCK_PAD_TRIM_BUFFERS]
set max_swaps [require_env CLOCK_TRIM_MAX_SWAPS]

# The pads are held against repair, and are released here alone.
foreach clock $clocks {
    set sinks($clock) [clock_sinks $clock]
    set pads($clock)  {}
    foreach inst [$block getInsts] {
        if {[string match ${clock}_insertion_pad* [$inst getName]]} {
            $inst setDoNotTouch 0
            lappend pads($clock) $inst
        }
    }
    if {![llength $pads($clock)]} {
        error "$clock has no insertion pad"
    }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Each round measures the routed trees, swaps pads by the timer's forecast
# on the present wires, and routes the pads' nets again. A forecast that
# the new wires undo is caught by the next round's measurement.
extract
note $out [format "%-6s %-8s %9s %9s  %s" round clock measured forecast swaps]
set rounds [require_env CLOCK_TRIM_ROUNDS]
for {set round 1} {$round <= $rounds} {incr round} {
    set changed_nets {}
    set moved        {}
    foreach clock $clocks {
        set measured [mean_insertion $sinks($clock)]
        set forecast $measured
        set swaps    {}
        while {($forecast > $upper || $forecast < $least) && [llength $swaps] < $max_swaps} {

            # Every pad in every size, the one landing nearest below the
            # upper bound and inside the range kept, else the one that
            # comes closest to the range
            set best ""
            foreach pad $pads($clock) {
                set original [[$pad getMaster] getName]
                foreach cell $trim_list {
                    if {$cell eq $original} {
                        continue
                    }
                    replace_cell $pad $cell
                    set value [mean_insertion $sinks($clock)]
                    if {$value <= $upper && $value >= $least} {
                        set score [expr {$upper - $value}]
                    } else {
                        set score [expr {1000.0 + ($value > $upper ? $value - $upper : $least - $value)}]
                    }
                    if {$best eq "" || $score < [lindex $best 0]} {
                        set best [list $score $pad $cell $value]
                    }
                }
                replace_cell $pad $original
            }
            if {$best eq ""} {
                break
            }
            lassign $best score pad cell value
            if {$score >= 1000.0 && abs($value - $upper) >= abs($forecast - $upper)
                && abs($value - $least) >= abs($forecast - $least)} {
                break
            }
            lappend swaps "[$pad getName] [[$pad getMaster] getName]>$cell"
            replace_cell $pad $cell
            set forecast $value
            lappend moved $pad
            foreach iterm [$pad getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend changed_nets [$iterm getNet]
                }
            }
        }
        note $out [format "%-6d %-8s %9.1f %9.1f  %s" $round $clock $measured $forecast \
            [expr {[llength $swaps] ? [join $swaps ", "] : "none"}]]
    }
    if {![llength $moved]} {
        break
    }

    # Only the swapped pads move in legalization; their nets are routed again
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/insertion_drc.rpt -verbose 1
    source [require_env ROUTE_HOOK]
    extract
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

note $out ""
note $out [format "%-8s %9s %9s %9s" clock measured least upper]
set outside 0
foreach clock $clocks {
    set measured [mean_insertion $sinks($clock)]
    note $out [format "%-8s %9.1f %9.1f %9.1f" $clock $measured $least $upper]
    if {$measured > $upper || $measured < $least} {
        incr outside
    }
}
note $out "clocks outside the range: $outside"
foreach clock $clocks {
    foreach pad $pads($clock) {
        $pad setDoNotTouch 1
    }
}
note $out ""
note $out "typical corner, routed, without derates"
timing_figures $out
close $out

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
