# ============================================================================
# check_floorplan.tcl  Placed layout held to the floorplan and scan targets
# ============================================================================

# Every check prints one PASS or FAIL line. A missing file, setting or
# record fails like a target that is missed.

set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        result 0 settings "$name is not given"
        finish
    }
    return $::env($name)
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "check_floorplan: $failures failed"
        exit 1
    }
    puts "check_floorplan: all passed"
    exit 0
}

foreach name {CHECK_FLOORPLAN_DEF CHECK_PLACED_DEF CHECK_CHAINS} {
    if {![file readable [setting $name]]} {
        result 0 inputs "$name [setting $name] cannot be read"
        finish
    }
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

read_lef [setting TECH_LEF]
foreach lef [setting CELL_LEFS] {
    read_lef $lef
}
read_lef [setting MACRO_LEF]

set tech [ord::get_db_tech]
set db   [ord::get_db]
set dbu  [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

read_def [setting CHECK_PLACED_DEF]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization counts cells, taps and macros over the core. The floorplan
# checkpoint, read as text, gives the starting figure; its outline is the
# placed layout's.
proc floorplan_area {path} {
    set file [open $path]
    set inside 0
    set area 0.0
    while {[gets $file line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
            set master [$::db findMaster $master_name]
            if {$master eq "NULL"} {
                close $file
                error "floorplan cell $name has unknown master $master_name"
            }
            set area [expr {$area + [master_area $master]}]
        }
    }
    close $file
    return $area
}

set start_utilization [expr {100.0 * [floorplan_area [setting CHECK_FLOORPLAN_DEF]] / $core_area}]
set target    [setting CORE_UTILIZATION]
set tolerance [setting CHECK_UTILIZATION_TOLERANCE]
result [expr {abs($start_utilization - $target) <= $tolerance}] utilization \
    [format "%.1f%% of the fixed outline at the floorplan, target %s%% +- %s" $start_utilization $target $tolerance]

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "INFO  %-22s %.1f%% after placement" utilization [expr {100.0 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die     [$block getDieArea]
set aspect  [expr {($core_uy - $core_ly) / ($core_ux - $core_lx)}]
set outline_match 1
foreach actual [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $core_lx $core_ly $core_ux $core_uy] \
        planned [concat [setting DIE_AREA] [setting CORE_AREA]] {
    if {abs($actual - $planned) > 0.001} {
        set outline_match 0
    }
}
result [expr {$outline_match && abs($aspect - [setting CORE_ASPECT]) <= 0.01}] outline \
    [format "die %.3f x %.3f um, core %.3f x %.3f um, height over width %.3f" \
        [um [$die dx]] [um [$die dy]] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_name  [setting MACRO]
set macro_count [setting MACRO_COUNT]
set per_bank    [setting MACROS_PER_BANK]
if {![string is integer -strict $macro_count] || ![string is integer -strict $per_bank] || $per_bank < 1} {
    result 0 settings "MACRO_COUNT $macro_count and MACROS_PER_BANK $per_bank must be whole numbers"
    finish
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == $macro_count}] macro_count \
    [expr {[llength $macros] == $macro_count ? "[llength $macros] instances of $macro_name" : \
        "[llength $macros] instances of $macro_name, $macro_count planned"}]

# FinFET devices keep one direction: only R0, R180, MX and MY are legal.
# The plan turns bank 0 to MY and leaves bank 1 at R0, so both pin edges
# face the channel. Each macro has a slot of its own: destination, bank
# and, where a bank takes more than one macro, its half.
set planned {MY R0}
set illegal {}
set unplanned {}
set unknown {}
array set box_of {}
foreach macro $macros {
    set name [$macro getName]
    set orientation [$macro getOrient]
    if {[lsearch -exact {R0 R180 MX MY} $orientation] < 0} {
        lappend illegal "$name $orientation"
    }
    set half ""
    if {![regexp [setting MACRO_SLOT_REGEXP] [string map {\\ ""} $name] -> destination bank half]} {
        lappend unknown $name
        continue
    }
    if {$half eq "" && $per_bank == 1} {
        set half 0
    }
    if {$destination ni {0 1 2 3} || $bank ni {0 1} || ![string is integer -strict $half] || $half >= $per_bank} {
        lappend unknown "$name slot $destination/$bank/$half"
        continue
    }
    if {[info exists box_of($destination,$bank,$half)]} {
        lappend unknown "$name in the taken slot $destination/$bank/$half"
        continue
    }
    if {$orientation ne [lindex $planned $bank]} {
        lappend unplanned "$name $orientation"
    }
    set box [$macro getBBox]
    set box_of($destination,$bank,$half) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set empty {}
for {set destination 0} {$destination < 4} {incr destination} {
    foreach bank {0 1} {
        for {set half 0} {$half < $per_bank} {incr half} {
            if {![info exists box_of($destination,$bank,$half)]} {
                lappend empty "slot $destination/$bank/$half empty"
            }
        }
    }
}
result [expr {[llength $illegal] == 0}] macro_orientation \
    [expr {[llength $illegal] ? "illegal: [join $illegal {, }]" : "all R0, R180, MX or MY"}]
set off_plan [concat $unplanned $unknown $empty]
result [expr {[llength $off_plan] == 0}] macro_plan \
    [expr {[llength $off_plan] ? "off plan: [join $off_plan {, }]" : "bank 0 MY, bank 1 R0"}]

# Rows: destinations 0 and 1 flush with the north core edge, 2 and 3 on
# one line above the strip of the south pins. Further macros of a bank
# stack toward the middle band, each half on a line of its own.
set south_strip [setting SOUTH_STRIP]
set rows_ok     1
set south_uy    {}
set north_y     {}
array set line_y {}
for {set destination 0} {$destination < 4} {incr destination} {
    foreach bank {0 1} {
        for {set half 0} {$half < $per_bank} {incr half} {
            if {![info exists box_of($destination,$bank,$half)]} {
                set rows_ok 0
                continue
            }
            lassign $box_of($destination,$bank,$half) lx ly ux uy
            if {$destination < 2} {
                lappend north_y $ly
                if {$half == 0 && abs($uy - $core_uy) > 0.05} {
                    set rows_ok 0
                }
                if {$half > 0} {
                    lappend line_y(north,$half) $ly
                }
            } else {
                lappend south_uy $uy
                lappend line_y(south,$half) $ly
            }
        }
    }
}
if {$rows_ok} {
    foreach line [array names line_y] {
        if {[tcl::mathfunc::max {*}$line_y($line)] - [tcl::mathfunc::min {*}$line_y($line)] >= 0.001} {
            set rows_ok 0
        }
    }
    set south_low [tcl::mathfunc::min {*}$line_y(south,0)]
    set south_top [tcl::mathfunc::max {*}$south_uy]
    set rows_ok [expr {$rows_ok && $south_low - $core_ly >= $south_strip - 0.01
        && $south_top < [tcl::mathfunc::min {*}$north_y]}]
}
result $rows_ok macro_rows \
    [expr {$rows_ok ? [format "north row flush with the core edge, south row on a %.2f um strip" \
        [expr {$south_low - $core_ly}]] : "banks not in a north and a south row"}]

# Columns: the macros of a bank share x and stack from the core edge
# toward the middle band, each MACRO_STACK_GAP from the one before. The
# floorplan snaps each macro's y to the M4 tracks and lowers a north macro
# that the snap pushed past the core edge, so a gap may stray by 0.2 um.
if {$per_bank > 1} {
    set stack_gap   [setting MACRO_STACK_GAP]
    set stack_slack 0.2
    set gaps        {}
    set strays      {}
    for {set destination 0} {$destination < 4} {incr destination} {
        foreach bank {0 1} {
            for {set half 1} {$half < $per_bank} {incr half} {
                set previous [expr {$half - 1}]
                if {![info exists box_of($destination,$bank,$half)] || ![info exists box_of($destination,$bank,$previous)]} {
                    lappend strays "bank $destination/$bank without half $previous or $half"
                    continue
                }
                lassign $box_of($destination,$bank,$previous) outer_lx outer_ly outer_ux outer_uy
                lassign $box_of($destination,$bank,$half) inner_lx inner_ly inner_ux inner_uy
                set gap [expr {$destination < 2 ? $outer_ly - $inner_uy : $inner_ly - $outer_uy}]
                lappend gaps $gap
                if {abs($inner_lx - $outer_lx) > 0.001} {
                    lappend strays [format "bank %d/%d half %d at x %.3f um, half %d at %.3f um" \
                        $destination $bank $half $inner_lx $previous $outer_lx]
                }
                if {$gap <= 0 || abs($gap - $stack_gap) > $stack_slack} {
                    lappend strays [format "bank %d/%d half %d %.3f um from half %d toward the middle, planned %s" \
                        $destination $bank $half $gap $previous $stack_gap]
                }
            }
        }
    }
    result [expr {[llength $strays] == 0}] macro_columns \
        [expr {[llength $strays] ? "off column: [join $strays {, }]" : \
            [format "%d macros a bank in one column, gaps %.3f to %.3f um" $per_bank \
                [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]}]
}

# Pairs: bank 0 west of bank 1 on one line, with a channel between them
set pairs_ok 1
set widths {}
for {set destination 0} {$destination < 4} {incr destination} {
    for {set half 0} {$half < $per_bank} {incr half} {
        if {![info exists box_of($destination,0,$half)] || ![info exists box_of($destination,1,$half)]} {
            set pairs_ok 0
            continue
        }
        lassign $box_of($destination,0,$half) lx0 ly0 ux0 uy0
        lassign $box_of($destination,1,$half) lx1 ly1 ux1 uy1
        set channel [expr {$lx1 - $ux0}]
        lappend widths [format %.2f $channel]
        if {abs($ly1 - $ly0) > 0.001 || $channel < 2 * [setting MACRO_HALO_X] + 1.0} {
            set pairs_ok 0
        }
    }
}
result $pairs_ok macro_pairs \
    [expr {$pairs_ok ? "bank 0 west of bank 1, channels [join $widths {, }] um" : "a pair without its channel"}]

# Order: east to west, destinations 0 then 1 in the north row and 3 then
# 2 in the south row
set order_ok 1
for {set half 0} {$half < $per_bank} {incr half} {
    foreach {east west} {0 1 3 2} {
        if {![info exists box_of($east,0,$half)] || ![info exists box_of($west,1,$half)]
            || [lindex $box_of($east,0,$half) 0] < [lindex $box_of($west,1,$half) 2]} {
            set order_ok 0
        }
    }
}
result $order_ok macro_order "destinations 1 and 0 west to east in the north row, 2 and 3 in the south"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_x [setting MACRO_HALO_X]
set halo_y [setting MACRO_HALO_Y]
set halo_boxes {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend halo_boxes [list [expr {[um [$box xMin]] - $halo_x + 0.001}] [expr {[um [$box yMin]] - $halo_y + 0.001}] \
        [expr {[um [$box xMax]] + $halo_x - 0.001}] [expr {[um [$box yMax]] + $halo_y - 0.001}]]
}

proc overlaps {box lx ly ux uy} {
    lassign $box hx1 hy1 hx2 hy2
    return [expr {$lx < $hx2 && $ux > $hx1 && $ly < $hy2 && $uy > $hy1}]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    foreach halo $halo_boxes {
        if {[overlaps $halo $lx $ly $ux $uy]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
set row_intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach halo $halo_boxes {
        if {[overlaps $halo [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
            incr row_intruders
            break
        }
    }
}
result [expr {[llength $intruders] == 0 && $row_intruders == 0}] keep_out \
    [format "%d cells and %d rows within %.2f x %.2f um of a macro%s" [llength $intruders] $row_intruders \
        $halo_x $halo_y [expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of each port by name
proc planned_edge {name} {
    if {[regexp {^(in[0-9]_|iclk$|irst_n$)} $name]} {
        return west
    }
    if {[regexp {^(out[0-9]_|eclk$|erst_n$)} $name]} {
        return east
    }
    if {[regexp {^(reg_|rclk$|rrst_n$|tclk$|test_mode$|scan_)} $name]} {
        return south
    }
    return unknown
}

set layer_limit [[$tech findLayer [setting CHECK_TOP_SIGNAL_LAYER]] getRoutingLevel]
set wrong_edge {}
set wrong_quarter {}
set wrong_layer {}
set quarter [expr {($core_uy - $core_ly) / 4.0}]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend wrong_edge "$name unplaced"
        continue
    }
    set bpin [lindex $bpins 0]
    set box  [lindex [$bpin getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {abs($x - $die_lx) < 0.5} {
        set edge west
    } elseif {abs($x - $die_ux) < 0.5} {
        set edge east
    } elseif {abs($y - $die_ly) < 0.5} {
        set edge south
    } else {
        set edge north
    }
    if {$edge ne [planned_edge $name]} {
        lappend wrong_edge "$name $edge"
    }
    if {[regexp {^(in|out)([0-9])_} $name -> kind pipe]} {
        set high [expr {$core_uy - $pipe * $quarter}]
        if {$y > $high + 0.01 || $y < $high - $quarter - 0.01} {
            lappend wrong_quarter $name
        }
    }
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level == 0 || $level > $layer_limit} {
        lappend wrong_layer "$name [[$box getTechLayer] getName]"
    }
}
result [expr {[llength $wrong_edge] == 0}] pin_sides \
    [expr {[llength $wrong_edge] ? "[llength $wrong_edge] off their edge, such as [lindex $wrong_edge 0]" : \
        "ingress west, egress east, register port and test south"}]
result [expr {[llength $wrong_quarter] == 0}] pin_order \
    [expr {[llength $wrong_quarter] ? "[llength $wrong_quarter] outside their pipe's quarter, such as [lindex $wrong_quarter 0]" : \
        "pipe p in the p-th quarter from the north"}]
result [expr {[llength $wrong_layer] == 0}] pin_layers \
    [expr {[llength $wrong_layer] ? "[llength $wrong_layer] above [setting CHECK_TOP_SIGNAL_LAYER], such as [lindex $wrong_layer 0]" : \
        "all on signal layers"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's layer ranges must lie within M1 to the top signal layer, and
# the supply must reach M8 and M9, whose straps are its pins.
set ranges_ok 1
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    if {![regexp {^(M[0-9]+)-(M[0-9]+)$} [setting $name] -> low high]} {
        set ranges_ok 0
        continue
    }
    foreach layer [list $low $high] {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $layer_limit} {
            set ranges_ok 0
        }
    }
}
result $ranges_ok routing_layers \
    "signal [setting SIGNAL_LAYERS], clock [setting CLOCK_LAYERS], at most [setting CHECK_TOP_SIGNAL_LAYER]"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $layer_limit} {
            incr high_wires
        }
    }
}
result [expr {$high_wires == 0}] signal_wires "$high_wires signal wire shapes above [setting CHECK_TOP_SIGNAL_LAYER]"

set supply_ok 1
set supply_detail {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set supply_ok 0
        lappend supply_detail "$net_name missing"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend layers [[$sbox getTechLayer] getName]
            }
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach layer {M8 M9} {
        if {[lsearch -exact $layers $layer] < 0} {
            set supply_ok 0
            lappend supply_detail "$net_name has no $layer straps"
        }
    }
    if {[lsort -unique $pin_layers] ne "M9"} {
        set supply_ok 0
        lappend supply_detail "$net_name pins on {[lsort -unique $pin_layers]}"
    }
}
result $supply_ok supply_layers \
    [expr {$supply_ok ? "VDD and VSS meshes on M8 and M9, pins on M9" : [join $supply_detail {, }]}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chain record is JSON written by the stitching stage; it is read here
# with Tcl's own string tools, which the record's flat layout allows.
set file [open [setting CHECK_CHAINS]]
set text [read $file]
close $file

proc json_field {text key} {
    if {![regexp "\"$key\": (\\d+)" $text -> value]} {
        error "no $key"
    }
    return $value
}

set chain_texts {}
set starts [lmap match [regexp -all -indices -inline {\{"index": } $text] {lindex $match 0}]
lappend starts [string length $text]
for {set item 0} {$item < [llength $starts] - 1} {incr item} {
    lappend chain_texts [string range $text [lindex $starts $item] [expr {[lindex $starts [expr {$item + 1}]] - 1}]]
}
set chain_count [setting SCAN_CHAINS]
result [expr {[llength $chain_texts] == $chain_count}] scan_chain_count \
    "[llength $chain_texts] chains in the record, $chain_count planned"

proc unescape {text} {
    return [string map {\\\\ \\} $text]
}

# Driver of a net through buffers and inverters, with the count of
# inverters passed; repair builds trees of either
proc driver_through_buffers {net} {
    set inverters 0
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [list BTERM $net $inverters]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list ITERM $driver $inverters]
        }
        if {[string match INV* $master]} {
            incr inverters
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list NONE NULL $inverters]
}

set lengths {}
set broken {}
set members [dict create]
set missing_lockups 0
set inversions_ok 1
foreach chain_text $chain_texts {
    set index [json_field $chain_text index]
    set length [json_field $chain_text length]
    set recorded_inversions [json_field $chain_text inversions]
    set elements {}
    foreach element [regexp -all -inline {\{"instance": [^{}]*\}} $chain_text] {
        if {![regexp {"instance": "((?:[^"\\]|\\.)*)"} $element -> name]
            || ![regexp {"kind": "(flop|lockup)"} $element -> kind]
            || ![regexp {"domain": "(\w+)"} $element -> domain]} {
            lappend broken "chain $index: unreadable element $element"
            continue
        }
        lappend elements $element $name $kind $domain
    }
    set flops 0
    set previous_output ""
    set previous_domain ""
    set previous_kind ""
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    foreach {all name kind domain} $elements {
        set name [unescape $name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend broken "chain $index: $name missing"
            break
        }
        set master [[$inst getMaster] getName]
        set input_pin [expr {$kind eq "flop" ? "SI" : "D"}]
        set output_pin [expr {$kind eq "flop" ? "QN" : "Q"}]
        if {($kind eq "flop" && ![string match SDFH* $master]) || ($kind eq "lockup" && ![string match DLL* $master])} {
            lappend broken "chain $index: $name is $master"
        }

        # Each element takes its input from the one before, through buffers
        set input_net [[$inst findITerm $input_pin] getNet]
        if {$input_net eq "NULL"} {
            lappend broken "chain $index: $name/$input_pin open"
            break
        }
        lassign [driver_through_buffers $input_net] kind_of_source source inverters
        if {$inverters % 2} {
            lappend broken "chain $index: $name/$input_pin behind $inverters inverters"
        }
        if {$previous_output eq ""} {
            set ok [expr {$kind_of_source eq "BTERM" && [lsearch -exact [lmap b [$source getBTerms] {$b getName}] "scan_in\[$index\]"] >= 0}]
        } else {
            set ok [expr {$kind_of_source eq "ITERM" && [$source getInst] eq [lindex $previous_output 0]
                && [[$source getMTerm] getName] eq [lindex $previous_output 1]}]
        }
        if {!$ok} {
            lappend broken "chain $index: $name/$input_pin not fed by the element before"
        }

        # Crossings between domains pass a lockup latch
        if {$kind eq "flop"} {
            if {$previous_domain ne "" && $previous_domain ne $domain && $previous_kind ne "lockup"} {
                incr missing_lockups
            }
            dict incr members $name
            incr flops
        }
        set previous_output [list $inst $output_pin]
        set previous_domain $domain
        set previous_kind $kind
    }

    # The scan output is driven by the last element, through buffers
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL" || $previous_output eq ""} {
        lappend broken "chain $index: no scan output"
    } else {
        lassign [driver_through_buffers [$scan_out getNet]] kind_of_source source inverters
        if {$kind_of_source ne "ITERM" || [$source getInst] ne [lindex $previous_output 0]} {
            lappend broken "chain $index: scan_out\[$index\] not driven by its last element"
        }
        if {$recorded_inversions != $flops + $inverters} {
            set inversions_ok 0
        }
    }
    if {$flops != $length} {
        lappend broken "chain $index: $flops flops, record says $length"
    }
    lappend lengths $flops
}

if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    result [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] scan_chain_lengths \
        "$shortest to $longest flops"
} else {
    result 0 scan_chain_lengths "no chain read"
}
result [expr {[llength $broken] == 0}] scan_chain_links \
    [expr {[llength $broken] ? "[llength $broken] faults, such as [lindex $broken 0]" : "every link and port traced in the layout"}]
result [expr {$missing_lockups == 0}] scan_lockups "$missing_lockups changes of domain without a lockup latch"
result $inversions_ok scan_inversions "recorded inversions equal the flops and inverters on each chain"

# Every scan flop in exactly one chain, and no plain flop left but the
# synchroniser first stages, which no chain may hold
set scan_flops 0
set stray {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $members [$inst getName]] || [dict get $members [$inst getName]] != 1} {
            lappend stray [$inst getName]
        }
    } elseif {[string match DFF* $master]} {
        incr plain
    }
}
result [expr {[llength $stray] == 0 && $scan_flops == [dict size $members]}] scan_coverage \
    [format "%d scan flops, %d in chains, %d plain flops kept%s" $scan_flops [dict size $members] $plain \
        [expr {[llength $stray] ? ", such as [lindex $stray 0] outside" : ""}]]

# Scan enable reaches every scan flop from its port, through buffers and
# pairs of inverters
set enable_port [setting SCAN_ENABLE_PORT]
set unreached 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        incr unreached
        continue
    }
    lassign [driver_through_buffers $net] kind source inverters
    if {$kind ne "BTERM" || $inverters % 2
        || [lsearch -exact [lmap b [$source getBTerms] {$b getName}] $enable_port] < 0} {
        incr unreached
    }
}
result [expr {$unreached == 0}] scan_enable "$unreached scan flops not reached from $enable_port"

finish
