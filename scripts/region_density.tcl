# ============================================================================
# region_density.tcl  Row area and cell density by floorplan region
# ============================================================================

set check_name "REGION DENSITY"
source [file join [file dirname [info script]] check_layout.tcl]

set def_file    [require_env REGION_DEF]
set report_file [require_env REGION_REPORT]

# Views
read_layout $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
    core_lx core_ly core_ux core_uy

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail "no macros in $def_file"
}
if {[llength [$block getRows]] == 0} {
    fail "no rows in $def_file"
}

# The two macro rows, split at the middle of the core
set core_middle [expr {($core_ly + $core_uy) / 2.0}]
foreach side {north south} {
    set row_macros($side) {}
    set row_low($side)    1e9
    set row_high($side)   -1e9
}
set macro_area 0.0
foreach macro $macros {
    set box  [$macro getBBox]
    set side [expr {[um [$box yMin]] + [um [$box yMax]] > 2 * $core_middle ? "north" : "south"}]
    lappend row_macros($side) [list [um [$box xMin]] [um [$box xMax]]]
    set row_low($side)  [expr {min($row_low($side), [um [$box yMin]])}]
    set row_high($side) [expr {max($row_high($side), [um [$box yMax]])}]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
foreach side {north south} {
    if {[llength $row_macros($side)] == 0} {
        fail "no macros in the $side half of the core"
    }
    set row_macros($side) [lsort -real -index 0 $row_macros($side)]
}

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------

# Each region is a list of boxes; a box is lx ly ux uy in um.
set region_names {}
proc add_region {name boxes} {
    lappend ::region_names $name
    set ::region_boxes($name) $boxes
}

foreach prefix {channel egress} {
    foreach region [lsort -dictionary -index 0 [lmap r [$block getRegions] {list [$r getName] $r}]] {
        lassign $region name object
        if {![string match ${prefix}_* $name]} {
            continue
        }
        set boxes {}
        foreach box [$object getBoundaries] {
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
        add_region $name $boxes
    }
}
set channel_regions [lsearch -all -inline $region_names channel_*]
set egress_regions  [lsearch -all -inline $region_names egress_*]
if {[llength $channel_regions] == 0 || [llength $egress_regions] == 0} {
    fail "the layout holds no channel_* or egress_* regions"
}

# East strip edge
set strip_x $core_ux
foreach name $egress_regions {
    foreach box $region_boxes($name) {
        set strip_x [expr {min($strip_x, [lindex $box 0])}]
    }
}

# Zones of the macro rows, from the inner edge out to the core edge
set zone(north) [list $row_low(north) $core_uy]
set zone(south) [list $row_low(south) $row_high(south)]

add_region west_north [list [list $core_lx $row_low(north) [lindex $row_macros(north) 0 0] $core_uy]]
add_region west_south [list [list $core_lx $row_low(south) [lindex $row_macros(south) 0 0] $row_high(south)]]
add_region middle_band [list [list $core_lx $row_high(south) $strip_x $row_low(north)]]

# Space between two neighbouring macros that holds no channel
set gap_boxes {}
foreach side {north south} {
    lassign $zone($side) low high
    for {set index 1} {$index < [llength $row_macros($side)]} {incr index} {
        set left  [lindex $row_macros($side) [expr {$index - 1}] 1]
        set right [lindex $row_macros($side) $index 0]
        set channel 0
        foreach name $channel_regions {
            foreach box $region_boxes($name) {
                lassign $box lx ly ux uy
                if {$lx >= $left && $ux <= $right && $ly < $high && $uy > $low} {
                    set channel 1
                }
            }
        }
        if {!$channel && $right > $left} {
            lappend gap_boxes [list $left $low $right $high]
        }
    }
}
add_region back_gap $gap_boxes
add_region south_strip [list [list $core_lx $core_ly $strip_x $row_low(south)]]

set outside_regions {west_north west_south middle_band back_gap south_strip}

proc region_of_point {x y} {
    set found {}
    foreach name $::region_names {
        foreach box $::region_boxes($name) {
            lassign $box lx ly ux uy
            if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Row area
# ----------------------------------------------------------------------------

# A site belongs to the region holding its centre.
foreach name [concat $region_names unplaced_outside] {
    set rows($name) 0.0
    foreach kind {logic tap fill} {
        set cells($name,$kind) 0.0
    }
    set count($name) 0
}
set row_total 0.0
foreach row [$block getRows] {
    set site_width  [um [[$row getSite] getWidth]]
    set site_height [um [[$row getSite] getHeight]]
    set step        [um [$row getSpacing]]
    set box         [$row getBBox]
    set row_y       [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set row_x       [um [$box xMin]]
    set sites       [$row getSiteCount]
    set row_total   [expr {$row_total + $sites * $site_width * $site_height}]
    foreach name $region_names {
        foreach region_box $region_boxes($name) {
            lassign $region_box lx ly ux uy
            if {$row_y < $ly || $row_y >= $uy} {
                continue
            }
            # Sites i with lx <= row_x + (i + 0.5) step < ux
            set first [expr {max(0, int(ceil(($lx - $row_x) / $step - 0.5 - 1e-9)))}]
            set last  [expr {min($sites - 1, int(ceil(($ux - $row_x) / $step - 0.5 - 1e-9)) - 1)}]
            if {$last >= $first} {
                set rows($name) [expr {$rows($name) + ($last - $first + 1) * $site_width * $site_height}]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Unplaced cells, as in a floorplan, are counted in the region of their
# group; the rest go to the rows outside the channels as a whole.
set block_total 0.0
set unplaced    0
set unassigned  {}
set overlapping {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind tap
    } else {
        set kind logic
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set block_total [expr {$block_total + $area}]

    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        set group [$inst getGroup]
        set found unplaced_outside
        if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
            set found [[$group getRegion] getName]
            if {![info exists rows($found)]} {
                set found unplaced_outside
            }
        }
    } else {
        set box   [$inst getBBox]
        set found [region_of_point [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
            [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
    }
    if {[llength $found] == 0} {
        lappend unassigned [$inst getName]
    } elseif {[llength $found] > 1} {
        lappend overlapping [$inst getName]
    }
    foreach name $found {
        set cells($name,$kind) [expr {$cells($name,$kind) + $area}]
        incr count($name)
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
proc note {text} {
    puts $text
    puts $::report $text
}

proc region_line {label names} {
    set row_area 0.0
    set cell_count 0
    foreach kind {logic tap fill} {
        set area($kind) 0.0
    }
    foreach name $names {
        set row_area [expr {$row_area + $::rows($name)}]
        incr cell_count $::count($name)
        foreach kind {logic tap fill} {
            set area($kind) [expr {$area($kind) + $::cells($name,$kind)}]
        }
    }
    set total [expr {$area(logic) + $area(tap) + $area(fill)}]
    if {$names eq "unplaced_outside"} {
        set density "-"
    } elseif {$row_area > 0} {
        set density [format "%7.1f" [expr {100.0 * ($area(logic) + $area(tap)) / $row_area}]]
    } elseif {$area(logic) + $area(tap) > 0} {
        set density "no rows"
    } else {
        set density "-"
    }
    note [format "%-30s %10.2f %7d %10.2f %9.2f %9.2f %10.2f %7s" $label $row_area $cell_count \
        $area(logic) $area(tap) $area(fill) $total $density]
    return [list $row_area [expr {$area(logic) + $area(tap) + $area(fill)}]]
}

note "layout  $def_file"
note ""
note [format "%-30s %10.3f x %.3f um  %10.2f um2" die [um [$die dx]] [um [$die dy]] \
    [expr {[um [$die dx]] * [um [$die dy]]}]]
note [format "%-30s %10.3f x %.3f um  %10.2f um2" core [expr {$core_ux - $core_lx}] \
    [expr {$core_uy - $core_ly}] [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]]
note [format "%-30s %10d macros      %10.2f um2" "macro footprint" [llength $macros] $macro_area]
note [format "%-30s %10d of %d cells" "cells unplaced" $unplaced [expr {[llength [$block getInsts]] - [llength $macros]}]]
note ""

note "Region boxes (um), derived from the macros, the core and the layout's regions:"
foreach name $region_names {
    foreach box $region_boxes($name) {
        note [format "  %-28s %9.3f %9.3f %9.3f %9.3f" $name {*}$box]
    }
    if {[llength $region_boxes($name)] == 0} {
        note [format "  %-28s none" $name]
    }
}
note ""

note "Area by region (um2). Density is logic and taps over row area; fill and decaps are left out."
note [format "%-30s %10s %7s %10s %9s %9s %10s %7s" region rows cells logic taps fill total density]
set listed_rows  0.0
set listed_cells 0.0
foreach name [concat $channel_regions $egress_regions $outside_regions] {
    lassign [region_line $name [list $name]] row_area cell_area
    set listed_rows  [expr {$listed_rows + $row_area}]
    set listed_cells [expr {$listed_cells + $cell_area}]
}
if {$unplaced > 0} {
    lassign [region_line "unplaced, outside the regions" unplaced_outside] row_area cell_area
    set listed_cells [expr {$listed_cells + $cell_area}]
}
region_line "channels" $channel_regions
region_line "east strips" $egress_regions
region_line "rows outside channels, strips" [concat $outside_regions unplaced_outside]
region_line "whole core" [concat $region_names unplaced_outside]
note ""
note [format "%-30s %10.2f of the block's %.2f um2 of rows" "rows in the listed regions" $listed_rows $row_total]
note [format "%-30s %10.2f of the block's %.2f um2 of cells" "cells in the listed regions" $listed_cells $block_total]
close $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[llength $overlapping] > 0} {
    fail "[llength $overlapping] cells lie in two regions, first [lindex $overlapping 0]"
}
if {$block_total <= 0 || abs($listed_cells - $block_total) > 0.001 * $block_total} {
    set first [expr {[llength $unassigned] ? ", first [lindex $unassigned 0]" : ""}]
    fail [format "cells in the regions sum to %.2f um2 against the block's %.2f um2 (%d cells in no region%s)" \
        $listed_cells $block_total [llength $unassigned] $first]
}
puts "REGION DENSITY PASS  [llength $region_names] regions, [format %.2f $listed_cells] um2 of cells"
