# ============================================================================
# eco_patch.tcl  Functional ECO on the released routed layout
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_corners {slow fast}

read_db [require_env IN_ODB]

set ::clock_tree_built 1
read_sdc [require_env FUNC_SDC]

set block      [ord::get_db_block]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/eco_patch.txt w]

set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]

# ----------------------------------------------------------------------------
# Start layout on both extractions
# ----------------------------------------------------------------------------

# Sign-off's extraction of the start layout against the flow's own, which
# reads more wire capacitance. Every decision below uses the flow's.
read_spef -corner slow [require_env ECO_START_SPEF_SLOW]
read_spef -corner fast [require_env ECO_START_SPEF_FAST]
note $out "start layout, sign-off's extraction"
timing_figures $out

proc extract {} {
    extract_parasitics -ext_model_file [require_env RCX_RULES] -for_timing
}

extract
note $out ""
note $out "start layout, flow extraction"
timing_figures $out

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

source [require_env ECO_EDIT]

remove_fillers

# Nets whose pins change are routed again
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc source_net {source} {
    global block
    lassign $source kind name pin
    switch $kind {
        port {
            set net [[$block findBTerm $name] getNet]
        }
        cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "source cell $name is not in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[$inst getId]_$pin]
                $iterm connect $net
            }
        }
        net {
            set net [$block findNet $name]
        }
        new {
            set net [$block findNet $name]
        }
    }
    if {$net eq "NULL"} {
        error "no net for $source"
    }
    return $net
}

# New cells and their output nets first, so that every source exists
foreach entry $eco_cells {
    lassign $entry name master_name output net_name inputs
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block $net_name]
    [$inst findITerm $output] connect $net
    touch $net
}
foreach entry $eco_cells {
    lassign $entry name master_name output net_name inputs
    set inst [$block findInst $name]
    foreach {pin source} $inputs {
        set net [source_net $source]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Changed ends move to their new cones; what fed only them is left dead
set orphans {}
foreach end $eco_ends {
    lassign $end kind name pin source
    if {$kind ne "cell"} {
        error "changed output port $name: an ECO of this kind keeps every port's logic"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [source_net $source]
    $iterm connect $net
    touch $net
    if {$old ne "NULL"} {
        touch $old
        lappend orphans [$old getName]
    }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A combinational cell whose outputs drive nothing is removed, and its
# inputs are looked at in turn.
set kept_masters {^(SDF|DFF|DLL|DHL|ICG|TAP|FILL|DECAP|fakeregfile)}
set removed {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver eq "" || [regexp $kept_masters [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isOutputSignal]} {
                    set busy 1
                }
            }
        }
    }
    if {$busy} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
            touch $input
            lappend orphans [$input getName]
        }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# Nets left with no pins at all go too
dict for {name net} $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

set removed_file [open $report_dir/removed_cells.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
note $out ""
note $out "cells added: [llength $eco_cells], changed ends: [llength $eco_ends], cells removed: [llength $removed]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects, settled
# over a few rounds since new cells connect to each other; legalization
# then moves only the new cells.
set new_insts {}
foreach entry $eco_cells {
    lappend new_insts [$block findInst [lindex $entry 0]]
}
foreach inst $new_insts {
    set position($inst) {}
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[info exists position($neighbour)]} {
                    if {![llength $position($neighbour)]} {
                        continue
                    }
                    lassign $position($neighbour) x y
                } else {
                    lassign [iterm_location $other] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            set position($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_insts {
    lassign $position($inst) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect

set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst $new_insts {
    lassign $position($inst) x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
note $out [format "largest legalization move of a new cell: %.2f um" \
    [expr {$moved / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The copied cells keep the sizes that synthesis gave them for other loads,
# so slew, load and setup are repaired on the new cells alone, on placement
# estimates, with every unchanged cell held.
set before [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} {
        continue
    }
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [require_env ECO_SETUP_MARGIN]
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Buffers of the repair join the new cells; everything else stays put
set repair_cells 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr repair_cells
        dict set is_new $name 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
    } elseif {![dict exists $is_new $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
note $out "cells added by repair: $repair_cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note $out "nets routed again: [dict size $touched]"
set routed_file [open $report_dir/rerouted_nets.txt w]
puts $routed_file [join [lsort [dict keys $touched]] \n]
close $routed_file

# The router may shift a neighbour by a site to reach a new pin, so every
# released cell is locked while it runs.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_patch_drc.rpt -verbose 1
source [require_env ROUTE_HOOK]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

extract
note $out ""
note $out "after the ECO, flow extraction"
timing_figures $out
close $out

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
