# ============================================================================
# bank_pin_access.tcl  Routed access to the bank macro pins
# ============================================================================

set check_name "BANK PIN ACCESS"
source [file join [file dirname [info script]] check_layout.tcl]

set def_file    [require_env PIN_ACCESS_DEF]
set report_file [require_env PIN_ACCESS_REPORT]
set macro_name  [require_env MACRO]

# Views
read_layout $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "layout '$def_file' holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc touches {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    return [expr {$alx <= $bux && $blx <= $aux && $aly <= $buy && $bly <= $auy}]
}

# ----------------------------------------------------------------------------
# Pin column of the macro
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $macro_name]
if {$master eq "NULL"} {
    fail "no macro $macro_name in the views read"
}

# Each signal pin must be one shape, which the instance's pin box then
# gives exactly.
set pin_layer   ""
set pin_boxes   {}
set signal_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes $box
        }
    }
    if {[llength $shapes] != 1} {
        fail "pin [$mterm getName] of $macro_name has [llength $shapes] shapes, where one is handled"
    }
    set box   [lindex $shapes 0]
    set layer [[$box getTechLayer] getName]
    if {$pin_layer eq ""} {
        set pin_layer $layer
    } elseif {$layer ne $pin_layer} {
        fail "pins of $macro_name lie on $pin_layer and $layer"
    }
    lappend signal_pins [$mterm getName]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $signal_pins] < 2} {
    fail "$macro_name has [llength $signal_pins] signal pins"
}

# Span along the pin edge, and the most common pitch between pins
set low_x   1e12
set low_y   1e12
set high_x -1e12
set high_y -1e12
foreach box $pin_boxes {
    lassign $box lx ly ux uy
    set low_x  [expr {min($low_x, $lx)}]
    set low_y  [expr {min($low_y, $ly)}]
    set high_x [expr {max($high_x, $ux)}]
    set high_y [expr {max($high_y, $uy)}]
}
set along_y [expr {$high_y - $low_y >= $high_x - $low_x}]
set column_span [um [expr {$along_y ? $high_y - $low_y : $high_x - $low_x}]]
set centres [lsort -integer [lmap box $pin_boxes {
    expr {$along_y ? [lindex $box 1] + [lindex $box 3] : [lindex $box 0] + [lindex $box 2]}
}]]
array set pitch_count {}
for {set index 1} {$index < [llength $centres]} {incr index} {
    set step [expr {([lindex $centres $index] - [lindex $centres [expr {$index - 1}]]) / 2}]
    incr pitch_count($step)
}
set pitch 0
set pitch_neighbours 0
foreach step [array names pitch_count] {
    if {$pitch_count($step) > $pitch_neighbours} {
        set pitch      $step
        set pitch_neighbours $pitch_count($step)
    }
}
if {$pitch <= 0} {
    fail "pins of $macro_name share one position"
}

# Layers above and below the pin layer
set tech        [ord::get_db_tech]
set level       [[$tech findLayer $pin_layer] getRoutingLevel]
set upper_layer ""
set lower_layer ""
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getRoutingLevel] == $level + 1} {
        set upper_layer [$layer getName]
    }
    if {[$layer getRoutingLevel] == $level - 1} {
        set lower_layer [$layer getName]
    }
}

# ----------------------------------------------------------------------------
# Wiring at the pin layer
# ----------------------------------------------------------------------------

set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set member [odb::dbWirePathShape]

# Each shape is kind, other layer, box, x, y: a segment on the pin layer,
# or a via with one of its boxes on the pin layer.
proc pin_layer_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths  $::paths
    set path   $::path
    set member $::member
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $member]} {
            set shape [$member cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bottom [[$via getBottomLayer] getName]
                set top    [[$via getTopLayer] getName]
                if {$bottom eq $::pin_layer} {
                    set other $top
                } elseif {$top eq $::pin_layer} {
                    set other $bottom
                } else {
                    continue
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq $::pin_layer} {
                        lappend shapes [list via $other [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $x $y]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq $::pin_layer} {
                set box [$shape getBox]
                lappend shapes [list segment $::pin_layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0 0]
            }
        }
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Access of each connected pin
# ----------------------------------------------------------------------------

set classes {along upper_halo upper_macro lower unreached}
set class_label(along)       "along $pin_layer only"
set class_label(upper_halo)  "via from $upper_layer over the halo"
set class_label(upper_macro) "via from $upper_layer over the macro"
set class_label(lower)       "via from $lower_layer"
set class_label(unreached)   "unreached"

set macros [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_name} { continue }
    $inst getName
}]]
if {[llength $macros] == 0} {
    fail "layout '$def_file' holds no $macro_name"
}

set orientations {}
set listed       {}
array set net_shapes {}
foreach name $macros {
    set inst   [$block findInst $name]
    set orient [$inst getOrient]
    if {$orient ni $orientations} {
        lappend orientations $orient
        set total($orient,macros)    0
        set total($orient,pins)      0
        set total($orient,no_net)    0
        set total($orient,connected) 0
        foreach class $classes {
            set total($orient,$class) 0
        }
    }
    incr total($orient,macros)
    set macro_box [$inst getBBox]
    set macro_box [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]

    foreach pin $signal_pins {
        incr total($orient,pins)
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            incr total($orient,no_net)
            continue
        }
        incr total($orient,connected)
        set net_name [$net getName]
        if {![info exists net_shapes($net_name)]} {
            set net_shapes($net_name) [pin_layer_shapes $net]
        }
        set box [$iterm getBBox]
        set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

        # A via on the pin sets the class, the one over the macro first
        set class unreached
        set where ""
        foreach shape $net_shapes($net_name) {
            lassign $shape kind other shape_box x y
            if {![touches $shape_box $pin_box]} {
                continue
            }
            if {$kind eq "segment"} {
                if {$class eq "unreached"} {
                    set class along
                }
            } elseif {$other eq $upper_layer} {
                if {[touches [list $x $y $x $y] $macro_box]} {
                    set class upper_macro
                    set where [format "via at ( %.3f %.3f )" [um $x] [um $y]]
                } elseif {$class ne "upper_macro"} {
                    set class upper_halo
                }
            } elseif {$class in {unreached along}} {
                set class lower
                set where [format "via at ( %.3f %.3f )" [um $x] [um $y]]
            }
        }
        incr total($orient,$class)
        if {$class in {upper_macro lower unreached}} {
            lappend listed [list $class $name $pin $net_name $where]
        }
    }
}
set orientations [lsort $orientations]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $report_file w]
proc note {text} {
    puts $text
    puts $::report $text
}

note "layout  $def_file"
note ""
note [format "%-28s %s, %d instances, %d signal pins each on %s" macro $macro_name \
    [llength $macros] [llength $signal_pins] $pin_layer]
note [format "%-28s %d pins over %.3f um, %.2f pins per um" "pin column" \
    [llength $signal_pins] $column_span [expr {[llength $signal_pins] / $column_span}]]
note [format "%-28s %.3f um between %d of %d neighbours, %.2f pins per um" "pitch within a group" \
    [um $pitch] $pitch_neighbours [expr {[llength $signal_pins] - 1}] [expr {1.0 / [um $pitch]}]]
note ""

note "Connected bank pins by the way the routed wiring reaches them. A via on the pin"
note "is one whose $pin_layer shape touches the pin, over the macro when its centre lies in the macro's box."
set header [format "%-12s %6s %6s %7s %9s" orientation macros pins "no net" connected]
foreach class $classes {
    append header [format "  %s" $class_label($class)]
}
note $header
foreach key [concat $orientations total] {
    set values {}
    foreach field [concat macros pins no_net connected $classes] {
        if {$key eq "total"} {
            set sum 0
            foreach orient $orientations {
                incr sum $total($orient,$field)
            }
            set total(total,$field) $sum
        }
        lappend values $total($key,$field)
    }
    set line [format "%-12s %6d %6d %7d %9d" $key {*}[lrange $values 0 3]]
    foreach class $classes value [lrange $values 4 end] {
        append line [format "  %*d" [string length $class_label($class)] $value]
    }
    note $line
}
note ""

if {[llength $listed] > 0} {
    note "Pins reached by a via over the macro or from below, and pins unreached:"
    foreach entry [lsort -index 0 $listed] {
        lassign $entry class name pin net_name where
        note [format "  %-34s %s %s  net %s  %s" $class_label($class) $name $pin $net_name $where]
    }
    note ""
}
close $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {$total(total,connected) == 0} {
    fail "no pin of $macro_name in '$def_file' has a net"
}
if {$total(total,unreached) > 0} {
    set first [lsearch -inline -index 0 $listed unreached]
    fail [format "unreached bank pins %d of %d, first %s %s (net %s)" $total(total,unreached) \
        $total(total,connected) [lindex $first 1] [lindex $first 2] [lindex $first 3]]
}
puts [format "BANK PIN ACCESS PASS  %d connected pins of %d macros: %d along %s, %d from the halo, %d from over the macro, %d from %s" \
    $total(total,connected) [llength $macros] $total(total,along) $pin_layer $total(total,upper_halo) \
    $total(total,upper_macro) $total(total,lower) $lower_layer]
