# ============================================================================
# floorplan.tcl  Outline, bank macros, pins and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog [require_env NETLIST]
link_design  [require_env DESIGN]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set report_dir [require_env REPORT_DIR]
file mkdir $report_dir
set report [open $report_dir/floorplan.txt w]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc note {text} {
    puts $text
    puts $::report $text
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Every plain flop is counted at the size of its scan twin, which replaces
# it right after this stage. The few synchroniser first stages that stay
# plain are counted so too, which oversizes the core by under 1 um2.
set db [ord::get_db]
set macro_master [require_env MACRO]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$name eq $macro_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> size suffix]} {
        set twin [$db findMaster SDFHx${size}_$suffix]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set macro_count [require_env MACRO_COUNT]
if {[llength $macros] != $macro_count} {
    error "expected $macro_count instances of $macro_master, found [llength $macros]"
}

# Each load of a tie cell gets its own tie below.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^TIE(HI|LO)} [$master getName] -> level]} {
        continue
    }
    set net   [[$inst findITerm [expr {$level eq "HI" ? "H" : "L"}]] getNet]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
    set cell_area [expr {$cell_area + $loads * [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_name [require_env PLACE_SITE]
set site NULL
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The outline was fixed at RTL freeze, so a netlist change moves the
# utilization and never the die.
lassign [require_env DIE_AREA]  die_lx  die_ly  die_ux  die_uy
lassign [require_env CORE_AREA] core_lx core_ly core_ux core_uy
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
foreach {name length pitch} [list "core width" $core_width $site_width "core height" $core_height $row_height] {
    set steps [expr {$length / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "$name $length um is not a whole number of $pitch um steps"
    }
}

initialize_floorplan \
    -die_area  [list $die_lx $die_ly $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site      $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]

# Taps come on top of the cells: an end cap at each end of the row pieces
# (up to four pieces beside the macro rows) and one tap per two tap
# distances, since the taps of alternate rows are staggered.
set tap_master   [$db findMaster [require_env TAP_CELL]]
set tap_area     [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set tap_distance [require_env TAP_DISTANCE]
set taps         [expr {$core_height / $row_height * (6 + $core_width / (2 * $tap_distance))}]
set utilization  [expr {100.0 * ($cell_area + $taps * $tap_area + $macro_area) / ($core_width * $core_height)}]

note [format "%-28s %10.2f um2" "standard cells (scan, ties)" $cell_area]
note [format "%-28s %10.0f" "taps, estimated" $taps]
note [format "%-28s %10.2f um2" "macros" $macro_area]
note [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
note [format "%-28s %10.3f x %.3f um" "die" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]
note [format "%-28s %10.1f %%" "utilization, estimated" $utilization]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# One tie cell drives every write mask pin, which would pull one net across
# the whole macro field; each load gets its own.
set tie_pins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
        dict set tie_pins $master/[expr {$level eq "HI" ? "H" : "L"}] 1
    }
}
foreach tie [dict keys $tie_pins] {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$tie] 0]
}

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# The banks stand in two rows along the north and south edges, so that
# every channel opens into the core. A destination's pair is bank 0
# mirrored (pins east), its channel, and bank 1 unturned (pins west), both
# pin edges facing the channel. The north row holds destination 0 at the
# east end and destination 1 west of it; the south row, above the strip of
# the south pins, holds destination 3 at the east end and destination 2
# west of it. Pairs meet back to back, and an east strip beside both rows
# holds the egress registers by their pins. Where a bank takes more than
# one macro, they stand in a column with the first at the core edge.
set macro_master_db [$db findMaster $macro_master]
set macro_width  [um [$macro_master_db getWidth]]
set macro_height [um [$macro_master_db getHeight]]
set per_bank     [require_env MACROS_PER_BANK]
set stack_gap    [require_env MACRO_STACK_GAP]
set column_height [expr {$per_bank * $macro_height + ($per_bank - 1) * $stack_gap}]

set halo_x          [require_env MACRO_HALO_X]
set halo_y          [require_env MACRO_HALO_Y]
set row_min_width   [require_env ROW_MIN_WIDTH]
set channel_density [require_env CHANNEL_DENSITY]

# Cells of a unit, by patterns on the plain instance path; @ stands for the
# destination
proc unit_cells {patterns except destination} {
    # Split on blanks, since a list would take the backslashes of \[
    set patterns [split [string map [list @ $destination] [string trim $patterns]]]
    set except   [split [string map [list @ $destination] [string trim $except]]]
    set cells {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
                break
            }
        }
        foreach pattern $except {
            if {[string match $pattern $name]} {
                set hit 0
                break
            }
        }
        if {$hit} {
            lappend cells $inst
        }
    }
    return $cells
}

proc cells_area {cells} {
    set total 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Flops that drive a macro write pin, through buffers at most
proc macro_write_registers {macros} {
    set registers [dict create]
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || ![string match w* [$mterm getName]]} {
                continue
            }
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [net_driver $net]
                if {$driver eq "NULL"} {
                    break
                }
                set inst   [$driver getInst]
                set master [[$inst getMaster] getName]
                if {[string match *DFF* $master]} {
                    dict set registers [$inst getName] $inst
                    break
                }
                if {![regexp {^(BUF|INV|HB)} $master]} {
                    break
                }
                set net [[$inst findITerm A] getNet]
            }
        }
    }
    return [dict values $registers]
}

# Gates whose every load lies in the given set, traced back from the set
# up to a depth: the crossbar multiplexers and select drivers of one
# destination's write registers
proc exclusive_fanin {registers depth} {
    set members [dict create]
    foreach inst $registers {
        dict set members [$inst getName] 1
    }
    set found {}
    set frontier $registers
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set candidates [dict create]
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
                    || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[string match CLK* [[$iterm getMTerm] getName]]} {
                    continue
                }
                set driver [net_driver [$iterm getNet]]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                if {[is_flop $source] || [[$source getMaster] isBlock]
                    || [dict exists $members [$source getName]]} {
                    continue
                }
                dict set candidates [$source getName] $source
            }
        }
        set frontier {}
        foreach source [dict values $candidates] {
            set exclusive 1
            foreach output [$source getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$output getNet] getBTerms]]} {
                    set exclusive 0
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                        set exclusive 0
                    }
                }
            }
            if {$exclusive} {
                dict set members [$source getName] 1
                lappend found $source
                lappend frontier $source
            }
        }
    }
    return $found
}

# Tie cells whose output reaches a pin of the given macros
proc macro_ties {macros} {
    set ties [dict create]
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            set driver [net_driver [$iterm getNet]]
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                dict set ties [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
    return [dict values $ties]
}

# Destination, bank and half from the instance path. A bank of one macro
# has no half in its path.
proc macro_slot {name} {
    set path [string map {\\ ""} $name]
    set half 0
    if {![regexp [require_env MACRO_SLOT_REGEXP] $path -> destination bank half]} {
        error "cannot tell destination and bank of macro $name"
    }
    if {$half eq ""} {
        set half 0
    }
    return [list $destination $bank $half]
}

# Inverters and buffers between registers and output ports, which
# synthesis leaves outside the unit that owns the registers
proc port_drivers {registers} {
    set found {}
    set nets {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL" || [lsearch -exact $found $inst] >= 0} {
                continue
            }
            lappend found $inst
            lappend nets [$output getNet]
        }
    }
    return $found
}

proc destination_macros {destination} {
    set found {}
    foreach macro $::macros {
        if {[lindex [macro_slot [$macro getName]] 0] == $destination} {
            lappend found $macro
        }
    }
    return $found
}

# Units of each destination: the channel takes its queue, its merge less
# the output registers, the bank write registers with the crossbar gates
# that feed only them, and the write mask ties; the east strip takes the
# output registers and their port drivers.
set crossbar_depth  [require_env CHANNEL_CROSSBAR_DEPTH]
set write_registers {}
set crossbar_count  0
set tie_count       0
for {set destination 0} {$destination < 4} {incr destination} {
    set registers [macro_write_registers [destination_macros $destination]]
    set crossbar  [exclusive_fanin $registers $crossbar_depth]
    set ties      [macro_ties [destination_macros $destination]]
    set channel_cells($destination) [concat \
        [unit_cells $::env(CHANNEL_CELLS) $::env(EAST_CELLS) $destination] $registers $crossbar $ties]
    set east_cells($destination) [concat [unit_cells $::env(EAST_CELLS) {} $destination] \
        [port_drivers [unit_cells $::env(EAST_CELLS) {} $destination]]]
    set write_registers [concat $write_registers $registers]
    incr crossbar_count [llength $crossbar]
    incr tie_count [llength $ties]
}

# Hold reserve at each macro's write and read address pins
set hold_master [$db findMaster [require_env HOLD_CELL]]
set hold_cell_area [expr {[um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
set hold_pins 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(wen_in|ren_in|waddr_in|raddr_in|wdata_in)} $pin]} {
            incr hold_pins
        }
    }
}
# The macros of one bank share their address and data nets.
set hold_area [expr {$hold_cell_area * $hold_pins / 4 / $per_bank * [require_env MACRO_HOLD_CELLS_PER_PIN]}]

# The widest need sets every channel, so that the pairs match.
set channel_area 0.0
set east_area    0.0
for {set destination 0} {$destination < 4} {incr destination} {
    set channel_area [expr {max($channel_area, [cells_area $channel_cells($destination)] + $hold_area)}]
    set east_area    [expr {max($east_area, [cells_area $east_cells($destination)])}]
}

# Widths in whole sites. A row piece under the tap limit is dropped, and
# row pieces shrink to whole sites inside the halo and lose their end caps,
# so six sites are added.
proc snap_up {width} {
    return [expr {ceil($width / $::site_width - 1e-9) * $::site_width}]
}
proc sites {width} {
    return [expr {[snap_up $width] + 6 * $::site_width}]
}
set channel_rows  [expr {max($channel_area / ($channel_density * $column_height), $row_min_width)}]
set east_rows     [expr {max($east_area / ($channel_density * $macro_height), $row_min_width)}]
set channel_width [sites [expr {$channel_rows + 2 * $halo_x}]]
set east_width    [sites [expr {$east_rows + $halo_x}]]
set bank_width    [snap_up $macro_width]
set south_strip   [expr {ceil([require_env SOUTH_STRIP] / $row_height - 1e-9) * $row_height}]

# Bank 0 and bank 1 x of the east and west pairs, the same in both rows.
# The pairs stand back to back with a small gap, because the obstructions
# of two macros a site's rounding apart break the metal spacing rule.
set back_gap     [require_env MACRO_BACK_GAP]
set east_bank1_x [expr {$core_ux - $east_width - $bank_width}]
set east_bank0_x [expr {$east_bank1_x - $channel_width - $bank_width}]
set west_bank1_x [expr {$east_bank0_x - $back_gap - $bank_width}]
set west_bank0_x [expr {$west_bank1_x - $channel_width - $bank_width}]
set west_end     [expr {$west_bank0_x - $core_lx}]
set north_y      [expr {$core_uy - $macro_height}]
set south_y      [expr {$core_ly + $south_strip}]

# Slot of each destination: bank 0 x, bank 1 x and the row's y
array set slot_x {
    0 {east_bank0_x east_bank1_x}
    1 {west_bank0_x west_bank1_x}
    2 {west_bank0_x west_bank1_x}
    3 {east_bank0_x east_bank1_x}
}

note [format "%-28s %10.2f um2 (%d write registers, %d crossbar gates, %d ties, %d hold-reserved pins)" \
    "channel cells, largest" $channel_area [llength $write_registers] $crossbar_count $tie_count $hold_pins]
note [format "%-28s %10.2f um2" "east strip cells, largest" $east_area]
note [format "%-28s %10.3f um" "channel width" $channel_width]
note [format "%-28s %10.3f um" "east strip width" $east_width]
note [format "%-28s %10.3f um" "south strip height" $south_strip]
note [format "%-28s %10.3f um" "west end of the rows" $west_end]
note [format "%-28s %10.3f um" "core between the rows" [expr {$core_uy - $south_y - 2 * $column_height}]]

if {$west_end < $row_min_width + $halo_x} {
    error [format "the macro rows leave %.3f um at their west end, under a row piece" $west_end]
}
if {$core_uy - $column_height - $halo_y < $south_y + $column_height + $halo_y + $row_height} {
    error "the macro rows overlap"
}

set orientation_of_bank {MY R0}
set taken [dict create]
foreach macro $macros {
    set name [$macro getName]
    lassign [macro_slot $name] destination bank half
    if {$destination < 0 || $destination > 3 || $bank < 0 || $bank > 1 || $half < 0 || $half >= $per_bank} {
        error "macro $name has slot $destination/$bank/$half"
    }
    if {[dict exists $taken $destination/$bank/$half]} {
        error "macros [dict get $taken $destination/$bank/$half] and $name share slot $destination/$bank/$half"
    }
    dict set taken $destination/$bank/$half $name

    set x [set [lindex $slot_x($destination) $bank]]
    if {$destination == 0 || $destination == 1} {
        set y [expr {$north_y - $half * ($macro_height + $stack_gap)}]
    } else {
        set y [expr {$south_y + $half * ($macro_height + $stack_gap)}]
    }
    set orientation [lindex $orientation_of_bank $bank]

    # Without -exact the macro is snapped in y so that its pins lie on the
    # M4 tracks, which exact placement missed, leaving pins that the router
    # could not reach. A snap past the north core edge is undone by asking
    # a little lower.
    set core_top [um [[$block getCoreArea] yMax]]
    for {set try 0} {$try < 20} {incr try} {
        $macro setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        if {[um [[$macro getBBox] yMax]] <= $core_top + 1e-6} {
            break
        }
        set y [expr {$y - 0.01}]
    }

    # The snap sets y alone. The pins are small squares in one column on
    # the pin edge. Where a track of the layer above runs through that
    # column, the router drops a via onto every pin from the same track and
    # shorts neighbours, so the macro is moved in x until the pin centres
    # lie midway between two tracks, and the pins are reached along M4.
    set access_tracks [[$block findTrackGrid [$tech findLayer [require_env MACRO_ACCESS_LAYER]]] getGridX]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            break
        }
    }
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set half  [expr {([lindex $access_tracks 1] - [lindex $access_tracks 0]) / 2}]
    set shift ""
    foreach track $access_tracks {
        if {$shift eq "" || abs($track + $half - $pin_x) < abs($shift)} {
            set shift [expr {$track + $half - $pin_x}]
        }
    }
    lassign [$macro getLocation] macro_x macro_y
    $macro setPlacementStatus PLACED
    $macro setLocation [expr {$macro_x + $shift}] $macro_y
    $macro setPlacementStatus FIRM

    # The access track over the macro is blocked. The macro's M4 supply
    # stripes start 24 nm inside its pin edge and cover many pins' rows, so
    # a via dropped from that track laps a stripe and shorts the pin.
    set access_layer [$tech findLayer [require_env MACRO_ACCESS_LAYER]]
    set macro_box    [$macro getBBox]
    set inner_track  [expr {$pin_x + $shift + $half}]
    if {[$macro_box xCenter] < $pin_x + $shift} {
        set inner_track [expr {$pin_x + $shift - $half}]
    }
    set track_width  [$access_layer getWidth]
    odb::dbObstruction_create $block $access_layer \
        [expr {$inner_track - $track_width / 2}] [$macro_box yMin] \
        [expr {$inner_track + $track_width / 2}] [$macro_box yMax]
}

# Orientation check
# FinFET devices keep one direction, so a turned macro is illegal.
set legal_orientations {R0 R180 MX MY}
foreach macro $macros {
    set name [$macro getName]
    lassign [macro_slot $name] destination bank half
    set orientation [$macro getOrient]
    if {[lsearch -exact $legal_orientations $orientation] < 0} {
        error "macro $name is $orientation, which the process forbids"
    }
    if {$orientation ne [lindex $orientation_of_bank $bank]} {
        error "macro $name is $orientation, planned [lindex $orientation_of_bank $bank]"
    }
    set box [$macro getBBox]
    set core_box [$block getCoreArea]
    if {[$box xMin] < [$core_box xMin] || [$box yMax] > [$core_box yMax]} {
        error "macro $name lies outside the core after snapping"
    }
    note [format "%-56s d%d b%d h%d %-4s %8.3f %8.3f %8.3f %8.3f" $name $destination $bank $half $orientation \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Column check
# The y snap of each macro to the pin tracks must leave the macros of a
# column apart and in one line.
for {set destination 0} {$destination < 4} {incr destination} {
    for {set bank 0} {$bank < 2} {incr bank} {
        for {set half 1} {$half < $per_bank} {incr half} {
            set inner [[$block findInst [dict get $taken $destination/$bank/$half]] getBBox]
            set outer [[$block findInst [dict get $taken $destination/$bank/[expr {$half - 1}]]] getBBox]
            set apart [expr {$destination < 2 ? [$outer yMin] - [$inner yMax] : [$inner yMin] - [$outer yMax]}]
            if {$apart <= 0 || [$inner xMin] != [$outer xMin]} {
                error "macros of bank $destination/$bank overlap or leave their column"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# Each destination's channel cells are held to its channel, and its output
# registers to the east strip beside its egress pins, in the quarter of
# the east edge that they own. The regions are inclusive, so repair and
# hold buffers may still go there.
proc region_box {name lx ly ux uy cells} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
        [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    note [format "%-28s %8.3f %8.3f %8.3f %8.3f  %5d cells %8.2f um2" "region $name" $lx $ly $ux $uy \
        [llength $cells] [cells_area $cells]]
}

set strip_x $core_lx
foreach macro $macros {
    set strip_x [expr {max($strip_x, [um [[$macro getBBox] xMax]] + $halo_x)}]
}
for {set destination 0} {$destination < 4} {incr destination} {
    set column_low  {}
    set column_high {}
    for {set half 0} {$half < $per_bank} {incr half} {
        set box [[$block findInst [dict get $taken $destination/0/$half]] getBBox]
        lappend column_low  [um [$box yMin]]
        lappend column_high [um [$box yMax]]
    }
    set bank0 [$block findInst [dict get $taken $destination/0/0]]
    set bank1 [$block findInst [dict get $taken $destination/1/0]]
    region_box channel_$destination [expr {[um [[$bank0 getBBox] xMax]] + $halo_x}] \
        [tcl::mathfunc::min {*}$column_low] [expr {[um [[$bank1 getBBox] xMin]] - $halo_x}] \
        [tcl::mathfunc::max {*}$column_high] $channel_cells($destination)
    set quarter_high [expr {$core_uy - $destination * $core_height / 4.0}]
    region_box egress_$destination $strip_x [expr {$quarter_high - $core_height / 4.0}] \
        $core_ux $quarter_high $east_cells($destination)
}

# Where a release names them, each pipe's input and credit registers are
# held to a strip along the quarter of the west edge that its pins own,
# because the placer otherwise drew some of them up to 97 um from their
# pins (release 1.3, pipe 0).
if {[info exists ::env(INGRESS_CELLS)] && [string trim $::env(INGRESS_CELLS)] ne ""} {
    set ingress_width [require_env INGRESS_WIDTH]
    for {set pipe 0} {$pipe < 4} {incr pipe} {
        set quarter_high [expr {$core_uy - $pipe * $core_height / 4.0}]
        region_box ingress_$pipe $core_lx [expr {$quarter_high - $core_height / 4.0}] \
            [expr {$core_lx + $ingress_width}] $quarter_high [unit_cells $::env(INGRESS_CELLS) {} $pipe]
    }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The halo is kept free of rows, which keeps cells off the macro pin edges
# and the macros' sides.
tapcell \
    -distance       [require_env TAP_DISTANCE] \
    -tapcell_master [require_env TAP_CELL] \
    -endcap_master  [require_env TAP_CELL] \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y \
    -row_min_width  $row_min_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on the die edge on tracks of their layer. Each pipe owns the
# quarter of its edge that faces its band, pipe 0 at the north end, and its
# pins run in port order from north to south.
set edge_layer_h  [require_env PIN_LAYER_SIDE]
set edge_layer_v  [require_env PIN_LAYER_SOUTH]

proc track_grid {layer_name direction} {
    set layer [$::tech findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {$direction eq "y"} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

proc nearest_free {value grid used} {
    set best ""
    foreach position $grid {
        set position_um [um $position]
        if {[dict exists $used $position]} {
            continue
        }
        if {$best eq "" || abs($position_um - $value) < abs([um $best] - $value)} {
            set best $position
        }
    }
    return $best
}

# Ports of one pipe in port order, bits from 0 up
proc pipe_ports {prefix} {
    set names {}
    foreach pattern [list ${prefix}_valid ${prefix}_vector* ${prefix}_dest* ${prefix}_source* \
        ${prefix}_credit ${prefix}_ready] {
        set bits {}
        foreach port [get_ports -quiet $pattern] {
            lappend bits [get_name $port]
        }
        foreach bit [lsort -dictionary $bits] {
            lappend names $bit
        }
    }
    return $names
}

# Spread a list of ports evenly between two coordinates on one edge
proc spread_pins {ports edge low high} {
    global edge_layer_h edge_layer_v die_ux
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($high - $low) / $count}]
    if {$edge eq "south"} {
        set layer $edge_layer_v
        set grid  [track_grid $layer x]
    } else {
        set layer $edge_layer_h
        set grid  [track_grid $layer y]
    }
    for {set index 0} {$index < $count} {incr index} {
        set port [lindex $ports $index]
        switch $edge {
            west {
                set y [expr {$high - ($index + 0.5) * $step}]
                set y [um [nearest_free $y $grid $::used_tracks(west)]]
                place_pin -pin_name $port -layer $layer -location [list 0.05 $y] -force_to_die_boundary
                dict set ::used_tracks(west) [expr {round($y * $::dbu)}] 1
            }
            east {
                set y [expr {$high - ($index + 0.5) * $step}]
                set y [um [nearest_free $y $grid $::used_tracks(east)]]
                place_pin -pin_name $port -layer $layer -location [list [expr {$die_ux - 0.05}] $y] \
                    -force_to_die_boundary
                dict set ::used_tracks(east) [expr {round($y * $::dbu)}] 1
            }
            south {
                set x [expr {$low + ($index + 0.5) * $step}]
                set x [um [nearest_free $x $grid $::used_tracks(south)]]
                place_pin -pin_name $port -layer $layer -location [list $x 0.05] -force_to_die_boundary
                dict set ::used_tracks(south) [expr {round($x * $::dbu)}] 1
            }
        }
    }
}

# M5 tracks under the grid's M5 straps are taken, so no south pin is
# placed where its wire would meet a strap.
set used_tracks(west)  [dict create]
set used_tracks(east)  [dict create]
set used_tracks(south) [dict create]
lassign [require_env PDN_M5] strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing}]
foreach position [track_grid $edge_layer_v x] {
    set phase [expr {fmod([um $position] - $core_lx - $strap_offset + $strap_pitch, $strap_pitch)}]
    if {$phase > $strap_pitch - 0.2 || $phase < $strap_span + 0.2} {
        dict set used_tracks(south) $position 1
    }
}

set quarter [expr {$core_height / 4.0}]
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set high [expr {$core_uy - $pipe * $quarter}]
    set low  [expr {$high - $quarter}]
    spread_pins [pipe_ports in$pipe]  west $low $high
    spread_pins [pipe_ports out$pipe] east $low $high
}

# Clocks and resets of the pipe domains at the middle of their edges
set middle [expr {($core_ly + $core_uy) / 2.0}]
spread_pins {iclk irst_n} west [expr {$middle - 0.3}] [expr {$middle + 0.3}]
spread_pins {eclk erst_n} east [expr {$middle - 0.3}] [expr {$middle + 0.3}]

# South edge, west to east: the first half of the scan ports, the register
# port with its clock and the test clock in the middle, then the second
# half of the scan ports. Each chain's input and output stand together.
proc scan_ports {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}
set register_ports {}
foreach pattern {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
        lappend bits [get_name $port]
    }
    set register_ports [concat $register_ports [lsort -dictionary $bits]]
}
set chains [require_env SCAN_CHAINS]
set half   [expr {$chains / 2}]
set south_ports [concat \
    [scan_ports 0 [expr {$half - 1}]] \
    test_mode scan_en \
    [lrange $register_ports 0 [expr {[llength $register_ports] / 2 - 1}]] \
    rclk tclk rrst_n \
    [lrange $register_ports [expr {[llength $register_ports] / 2}] end] \
    [scan_ports $half [expr {$chains - 1}]]]
spread_pins $south_ports south [expr {$core_lx + 1.0}] [expr {$core_ux - 1.0}]

# Every port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
}

close $report

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
