# ============================================================================
# metal_patch.tcl  Spare cell rewiring in metal and vias only
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_corners slow

read_db [require_env IN_ODB]

set block      [ord::get_db_block]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/metal_patch.txt w]

set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]

source [require_env METAL_EDIT]

# ----------------------------------------------------------------------------
# Base layers held
# ----------------------------------------------------------------------------

# Every cell, fill and decap included, keeps its master, place and
# orientation. Placed cells are locked so that nothing can shift them.
set base [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
note $out "cells held: [dict size $base]"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Only spare pins and the listed released input pins may move. A released
# cell's output is never moved, so no existing net loses its driver.
set touched [dict create]
set created 0
foreach entry $metal_edit {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    set spare [string match spare_* [$inst getName]]
    if {!$spare && [$iterm isOutputSignal]} {
        error "released output $inst_name/$pin cannot move"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "$inst_name/$pin is already on $net_name"
        }
        if {!$spare && [$old getSigType] ne "SIGNAL"} {
            error "$inst_name/$pin is on [$old getSigType] net [$old getName]"
        }
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}
note $out "pins moved: [llength $metal_edit], nets created: $created"

# Each changed net has one driver and at least one load
set faults 0
dict for {name net} $touched {
    set drivers 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr sinks
        }
    }
    incr sinks [llength [$net getBTerms]]
    if {$drivers != 1 || $sinks == 0} {
        note $out "net $name: $drivers drivers, $sinks loads"
        incr faults
    }
}
if {$faults} {
    error "$faults changed nets without one driver and a load"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note $out "nets routed again: [dict size $touched]"
set routed_file [open $report_dir/changed_nets.txt w]
puts $routed_file [join [lsort [dict keys $touched]] \n]
close $routed_file

global_route -end_incremental
detailed_route -output_drc $report_dir/metal_patch_drc.rpt -verbose 1
source [require_env ROUTE_HOOK]

# ----------------------------------------------------------------------------
# Base layers unchanged
# ----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $base $name]} {
        note $out "cell added: $name"
        incr changed
    } elseif {$now ne [dict get $base $name]} {
        note $out "cell changed: $name"
        incr changed
    }
}
dict for {name record} $base {
    if {[$block findInst $name] eq "NULL"} {
        note $out "cell removed: $name"
        incr changed
    }
}
note $out "cells added, removed, moved or resized: $changed"
if {$changed} {
    error "the base layers changed"
}

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
close $out

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
