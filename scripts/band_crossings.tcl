# ============================================================================
# band_crossings.tcl  Nets and tracks across the middle band and macro rows
# ============================================================================

set check_name "BAND CROSSINGS"
source [file join [file dirname [info script]] check_layout.tcl]

set def_file    [require_env CROSSING_DEF]
set report_file [require_env CROSSING_REPORT]
set layer_range [require_env CROSSING_LAYERS]

# Views
read_layout $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set report [open $report_file w]
proc note {text} {
    puts $text
    puts $::report $text
}

# ----------------------------------------------------------------------------
# Outline, macro rows and band
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
    core_lx core_ly core_ux core_uy
set core_middle [expr {($core_ly + $core_uy) / 2.0}]

set macros {}
foreach side {north south} {
    set row_macros($side) {}
    set row_low($side)    1e9
    set row_high($side)   -1e9
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box  [$inst getBBox]
    set side [expr {[um [$box yMin]] + [um [$box yMax]] > 2 * $core_middle ? "north" : "south"}]
    lappend row_macros($side) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set row_low($side)  [expr {min($row_low($side), [um [$box yMin]])}]
    set row_high($side) [expr {max($row_high($side), [um [$box yMax]])}]
}
foreach side {north south} {
    if {[llength $row_macros($side)] == 0} {
        fail "no macros in the $side half of the core"
    }
}

# The east strip stops the band, as the egress regions do.
set strip_x $core_ux
foreach region [$block getRegions] {
    if {[string match egress_* [$region getName]]} {
        foreach box [$region getBoundaries] {
            set strip_x [expr {min($strip_x, [um [$box xMin]])}]
        }
    }
}

set band(box)  [list $core_lx $row_high(south) $strip_x $row_low(north)]
set edge_north $row_low(north)
set edge_south $row_high(south)

# Routing layers
if {![regexp {^(\S+)-(\S+)$} $layer_range -> first_name last_name]} {
    fail "layer range '$layer_range' is not FIRST-LAST"
}
set first_level [[$tech findLayer $first_name] getRoutingLevel]
set last_level  [[$tech findLayer $last_name] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $first_level && $level <= $last_level && [$layer getType] eq "ROUTING"} {
        lappend layers $layer
    }
}
if {[llength $layers] == 0} {
    fail "no routing layers in $layer_range"
}

# Layers that the macro obstructs
set macro_layers [dict create]
foreach macro $macros {
    foreach obstruction [[$macro getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL"} {
            dict set macro_layers [$layer getName] 1
        }
    }
}

note "layout  $def_file"
note [format "%-30s %9.3f %9.3f %9.3f %9.3f" "middle band box (um)" {*}$band(box)]
note [format "%-30s %9.3f" "north row inner edge y (um)" $edge_north]
note [format "%-30s %9.3f" "south row inner edge y (um)" $edge_south]
note [format "%-30s %s" "layers under the macros' obstructions" [lsort [dict keys $macro_layers]]]
note ""

# ----------------------------------------------------------------------------
# Nets across the row edges and over the macros
# ----------------------------------------------------------------------------

proc box_centre {box} {
    return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
        [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}

foreach key {north south both over_north over_south over_any meet_any} {
    foreach type {SIGNAL CLOCK} {
        set crossing($key,$type) 0
    }
}
set counted        0
set unplaced_nets  0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    if {$type ne "CLOCK"} {
        set type SIGNAL
    }
    set points {}
    set unplaced 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] in {NONE UNPLACED}} {
            set unplaced 1
            break
        }
        lappend points [box_centre [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
            set unplaced 1
            break
        }
        lappend points [box_centre [$bterm getBBox]]
    }
    if {$unplaced} {
        incr unplaced_nets
        continue
    }
    if {[llength $points] < 2} {
        continue
    }
    incr counted
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set low_x  [tcl::mathfunc::min {*}$xs]
    set high_x [tcl::mathfunc::max {*}$xs]
    set low_y  [tcl::mathfunc::min {*}$ys]
    set high_y [tcl::mathfunc::max {*}$ys]

    set north [expr {$low_y < $edge_north && $high_y > $edge_north}]
    set south [expr {$low_y < $edge_south && $high_y > $edge_south}]
    incr crossing(north,$type) $north
    incr crossing(south,$type) $south
    incr crossing(both,$type) [expr {$north && $south}]

    # Over a macro: the net's box spans the macro's height and meets it in x
    set over_any 0
    set meet_any 0
    foreach side {north south} {
        set over 0
        foreach macro_box $row_macros($side) {
            lassign $macro_box lx ly ux uy
            if {$low_x < $ux && $high_x > $lx && $low_y < $uy && $high_y > $ly} {
                set meet_any 1
            }
            if {$low_y <= $ly && $high_y >= $uy && $low_x < $ux && $high_x > $lx} {
                set over 1
            }
        }
        incr crossing(over_$side,$type) $over
        set over_any [expr {$over_any || $over}]
    }
    incr crossing(over_any,$type) $over_any
    incr crossing(meet_any,$type) $meet_any
}

note "Nets with pins on both sides of a line, or with a box spanning a macro's height over its x range:"
note [format "%-44s %8s %8s %8s" crossing signal clock total]
if {$unplaced_nets > 0} {
    note [format "%-44s %s" "every crossing" "not counted, $unplaced_nets nets have unplaced pins"]
} else {
    foreach {key label} {
        north      "middle band into the north row"
        south      "middle band into the south row"
        both       "both row edges"
        over_north "over a north row macro"
        over_south "over a south row macro"
        over_any   "over any macro"
        meet_any   "box meets a macro's box"
    } {
        note [format "%-44s %8d %8d %8d" $label $crossing($key,SIGNAL) $crossing($key,CLOCK) \
            [expr {$crossing($key,SIGNAL) + $crossing($key,CLOCK)}]]
    }
    note [format "%-44s %8d" "nets with two or more placed pins" $counted]
}
note ""

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Strap and rail shapes of the grid, by layer: the span across the layer's
# direction and the span along it
set strap_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            set name  [$layer getName]
            set box   [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            lassign $box lx ly ux uy
            if {[$layer getDirection] eq "VERTICAL"} {
                if {$uy - $ly < $ux - $lx} {
                    continue
                }
                lappend straps($name) [list $lx $ux $ly $uy]
            } else {
                if {$ux - $lx < $uy - $ly} {
                    continue
                }
                lappend straps($name) [list $ly $uy $lx $ux]
            }
            incr strap_count
        }
    }
}

# Track positions of a layer's own direction within low..high
proc tracks_within {layer low high} {
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set found {}
    foreach position $positions {
        set value [um $position]
        if {$value >= $low && $value < $high} {
            lappend found $value
        }
    }
    return $found
}

# Tracks that a strap or rail covers, for straps that meet along..along_end
proc strap_tracks {layer positions along along_end} {
    set name [$layer getName]
    if {![info exists ::straps($name)]} {
        return 0
    }
    set clear [expr {[um [$layer getWidth]] / 2.0 + [um [$layer getSpacing]]}]
    set blocked 0
    foreach position $positions {
        foreach strap $::straps($name) {
            lassign $strap low high start end
            if {$end <= $along || $start >= $along_end} {
                continue
            }
            if {$position > $low - $clear && $position < $high + $clear} {
                incr blocked
                break
            }
        }
    }
    return $blocked
}

proc over_macros {positions boxes index_low index_high} {
    set count 0
    foreach position $positions {
        foreach box $boxes {
            if {$position >= [lindex $box $index_low] && $position < [lindex $box $index_high]} {
                incr count
                break
            }
        }
    }
    return $count
}

if {$strap_count == 0} {
    note "The layout holds no power grid, so no track is taken by straps."
}
note "Tracks of the middle band: vertical layers across its width (routes into the macro rows),"
note "horizontal layers across its height (routes along the band). Straps and rails take the tracks they cover."
note [format "%-6s %-10s %7s %8s %8s %8s" layer direction "pitch" tracks straps free]
lassign $band(box) band_lx band_ly band_ux band_uy
foreach layer $layers {
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set positions [tracks_within $layer $band_lx $band_ux]
        set taken [strap_tracks $layer $positions $band_ly $band_uy]
    } else {
        set positions [tracks_within $layer $band_ly $band_uy]
        set taken [strap_tracks $layer $positions $band_lx $band_ux]
    }
    set pitch [expr {[llength $positions] > 1 ? [lindex $positions 1] - [lindex $positions 0] : 0}]
    note [format "%-6s %-10s %7.3f %8d %8d %8d" [$layer getName] [string tolower [$layer getDirection]] \
        $pitch [llength $positions] $taken [expr {[llength $positions] - $taken}]]
}
note ""

note "Tracks of each macro row: vertical layers across the core width at the row's inner edge,"
note "horizontal layers across the row's height. A layer under the macros' obstructions loses its tracks"
note "over the macros (vertical) or every track through the row (horizontal)."
note [format "%-6s %-6s %-10s %8s %8s %8s %8s %8s" row layer direction tracks "over" blocked straps free]
foreach side {north south} {
    set row_ly $row_low($side)
    set row_uy [expr {$side eq "north" ? $core_uy : $row_high($side)}]
    foreach layer $layers {
        set name     [$layer getName]
        set blocked  [dict exists $macro_layers $name]
        if {[$layer getDirection] eq "VERTICAL"} {
            set positions [tracks_within $layer $core_lx $core_ux]
            set over      [over_macros $positions $row_macros($side) 0 2]
            set lost      [expr {$blocked ? $over : 0}]
            set open      {}
            foreach position $positions {
                if {!$blocked || [over_macros [list $position] $row_macros($side) 0 2] == 0} {
                    lappend open $position
                }
            }
            set taken [strap_tracks $layer $open $row_ly $row_uy]
        } else {
            set positions [tracks_within $layer $row_ly $row_uy]
            set over      [llength $positions]
            set lost      [expr {$blocked ? $over : 0}]
            set open      [expr {$blocked ? {} : $positions}]
            set taken     [strap_tracks $layer $open $core_lx $core_ux]
        }
        note [format "%-6s %-6s %-10s %8d %8d %8d %8d %8d" $side $name [string tolower [$layer getDirection]] \
            [llength $positions] $over $lost $taken [expr {[llength $open] - $taken}]]
    }
}
note "Over counts the tracks over the macros, blocked those of them that the macros take."
note ""

# ----------------------------------------------------------------------------
# Pin pitch by die edge
# ----------------------------------------------------------------------------

lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_lx die_ly die_ux die_uy
foreach edge {west east south north} {
    set edge_pins($edge)   {}
    set edge_layers($edge) [dict create]
}
set pins_unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        incr pins_unplaced
        continue
    }
    lassign [box_centre [$bterm getBBox]] x y
    set distances [list west [expr {$x - $die_lx}] east [expr {$die_ux - $x}] \
        south [expr {$y - $die_ly}] north [expr {$die_uy - $y}]]
    set edge  ""
    set least 1e9
    foreach {name distance} $distances {
        if {$distance < $least} {
            set least $distance
            set edge  $name
        }
    }
    lappend edge_pins($edge) [expr {$edge in {west east} ? $y : $x}]
    foreach box [[lindex $bpins 0] getBoxes] {
        dict set edge_layers($edge) [[$box getTechLayer] getName] 1
    }
}
if {$pins_unplaced > 0} {
    note "$pins_unplaced pins are unplaced and left out."
}

note "Pins by die edge, spacing between neighbours along the edge (um):"
note [format "%-6s %6s %-8s %9s %9s %9s %9s" edge pins layers "min" "median" "first" "last"]
set pin_total 0
foreach edge {west east south north} {
    set positions [lsort -real $edge_pins($edge)]
    set count [llength $positions]
    incr pin_total $count
    if {$count < 2} {
        note [format "%-6s %6d %-8s %9s %9s %9s %9s" $edge $count [join [dict keys $edge_layers($edge)] ,] - - - -]
        continue
    }
    set steps {}
    for {set index 1} {$index < $count} {incr index} {
        lappend steps [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
    }
    set steps  [lsort -real $steps]
    set middle [expr {[llength $steps] / 2}]
    if {[llength $steps] % 2} {
        set median [lindex $steps $middle]
    } else {
        set median [expr {([lindex $steps $middle] + [lindex $steps [expr {$middle - 1}]]) / 2.0}]
    }
    note [format "%-6s %6d %-8s %9.3f %9.3f %9.3f %9.3f" $edge $count [join [dict keys $edge_layers($edge)] ,] \
        [lindex $steps 0] $median [lindex $positions 0] [lindex $positions end]]
}
close $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {$unplaced_nets > 0} {
    fail "$unplaced_nets nets have unplaced pins, so crossings need a placed layout"
}
if {$pin_total == 0} {
    fail "no placed pins in $def_file"
}
puts "BAND CROSSINGS PASS  $counted nets, [llength $macros] macros, $pin_total pins"
