# ============================================================================
# spare_patch.tcl  Spare cell groups on the released layout
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_corners slow

read_db [require_env IN_ODB]

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/spare_patch.txt w]

set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]

source [require_env SPARE_EDIT]

# ----------------------------------------------------------------------------
# Fill out, released cells held
# ----------------------------------------------------------------------------

remove_fillers
set spacers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr spacers
    }
}
if {$spacers} {
    error "$spacers fill or decap cells are left after remove_fillers"
}

set released [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
note $out "released cells held: [dict size $released]"

# ----------------------------------------------------------------------------
# Spare cells at their planned sites
# ----------------------------------------------------------------------------

# The plan gives DEF orientations
set orients {N R0 FS MX S R180 FN MY}

# A spare that stands in a unit region joins the region's group, since the
# legalizer keeps every other cell out of a region.
set region_boxes {}
foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
        error "region [$region getName] has no group"
    }
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
}
set joined 0

set spares {}
foreach entry $spare_cells {
    lassign $entry name master_name x y orient group ties leaf
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$name is already in the layout"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    set planned($name) [list $x $y]

    set box [$inst getBBox]
    foreach region_box $region_boxes {
        lassign $region_box lx ly ux uy group
        if {[$box xMin] >= $lx && [$box yMin] >= $ly && [$box xMax] <= $ux && [$box yMax] <= $uy} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
note $out "spare cells created: [llength $spares], in unit regions: $joined"

# ----------------------------------------------------------------------------
# Ties and clocks
# ----------------------------------------------------------------------------

set touched  [dict create]
set tie_nets 0

proc group_net {group level} {
    global block touched tie_nets
    set name ${group}_tie_$level
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        set cell [$block findInst ${group}_tie$level]
        if {$cell eq "NULL"} {
            error "no tie cell ${group}_tie$level"
        }
        [$cell findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $net
        dict set touched $name $net
        incr tie_nets
    }
    return $net
}

set clocked 0
foreach entry $spare_cells {
    lassign $entry name master_name x y orient group ties leaf
    set inst [$block findInst $name]
    foreach {pin level} $ties {
        [$inst findITerm $pin] connect [group_net $group $level]
    }
    if {$leaf ne ""} {
        set net [$block findNet $leaf]
        if {$net eq "NULL"} {
            error "no leaf clock net $leaf for $name"
        }
        [$inst findITerm CLK] connect $net
        dict set touched $leaf $net
        incr clocked
    }
}
note $out "tie nets: $tie_nets, spare flops on leaf clock nets: $clocked"

global_connect

# ----------------------------------------------------------------------------
# Legalization of the spares alone
# ----------------------------------------------------------------------------

global_route -start_incremental
detailed_placement
check_placement

set moved_released 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [$inst getLocation] ne [dict get $released $name]} {
        incr moved_released
        note $out "released cell moved: $name"
    }
}
if {$moved_released} {
    error "$moved_released released cells moved in legalization"
}

set largest 0
set off_site 0
foreach inst $spares {
    lassign $planned([$inst getName]) x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
    if {$distance} {
        incr off_site
    }
    set largest [expr {max($largest, $distance)}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
note $out [format "spare cells off their planned site: %d, largest move %.3f um" $off_site [expr {$largest / double($dbu)}]]

write_db $report_dir/[require_env DESIGN]_spare_placed.odb

# ----------------------------------------------------------------------------
# Routing of the new and changed nets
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

# Spares are held too, so that the router shifts no cell to reach a pin
foreach inst $spares {
    $inst setPlacementStatus LOCKED
}
global_route -end_incremental
detailed_route -output_drc $report_dir/spare_patch_drc.rpt -verbose 1
source [require_env ROUTE_HOOK]

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
close $out

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
