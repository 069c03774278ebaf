# ============================================================================
# port_reach.tcl  Distance from each port pin to its register
# ============================================================================

set check_name "PORT REACH"
source [file join [file dirname [info script]] check_layout.tcl]

set def_file    [require_env PORT_REACH_DEF]
set report_file [require_env PORT_REACH_REPORT]
set groups      [require_env PORT_REACH_GROUPS]
set limit       [require_env PORT_REACH_LIMIT]
if {![string is double -strict $limit] || $limit <= 0} {
    fail "PORT_REACH_LIMIT '$limit' is not a positive distance in um"
}
if {[catch {llength $groups} group_words] || $group_words == 0 || $group_words % 2} {
    fail "PORT_REACH_GROUPS must pair each group name with its port patterns"
}

# Views
read_layout $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "layout '$def_file' holds no block"
}
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Repeaters are passed through; a register counts only where the path
# enters a data pin, so a port that reaches a flop at its clock is not
# taken for a registered port.
set repeater_pattern {^(BUF|INV|HB)}
set register_pattern {^(DFF|SDF|ICG)}
set data_pins        {D SI ENA}

proc box_centre {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    return [list $x $y]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Forward from an input port: every register data pin reached through
# repeaters
proc registers_after {net} {
    set found {}
    set pending [list $net]
    array set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [info exists seen([$net getName])]} {
            continue
        }
        set seen([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [master_of $inst]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp $::register_pattern $master]} {
                if {![$iterm isClocked] && $pin in $::data_pins} {
                    lappend found $inst
                }
            } elseif {[regexp $::repeater_pattern $master]} {
                set out [output_iterm $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Back from an output port to the register that drives it
proc register_before {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [master_of $inst]
        if {[regexp $::register_pattern $master]} {
            return $inst
        }
        if {![regexp $::repeater_pattern $master]} {
            return ""
        }
        set in [input_iterm $inst]
        if {$in eq ""} {
            return ""
        }
        set net [$in getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Ports by group
# ----------------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
        continue
    }
    lappend ports [list [$bterm getName] $bterm]
}
set ports [lsort -dictionary -index 0 $ports]

set faults {}
set keys   {}
set beyond {}
set lines  {}

foreach {group patterns} $groups {
    set members {}
    foreach port $ports {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $port 0]]} {
                lappend members $port
                break
            }
        }
    }
    if {[llength $members] == 0} {
        lappend faults "group $group matches no port ($patterns)"
        continue
    }

    foreach port $members {
        lassign $port name bterm
        set pipe "-"
        regexp {^[a-z]+([0-9]+)_} $name -> pipe
        foreach key [list "$group $pipe" "$group all"] {
            if {![info exists count($key)]} {
                set count($key) 0
                set over($key)  0
                set worst($key) {-1 - -}
            }
        }

        set box [$bterm getBBox]
        if {[$box xMin] > [$box xMax]} {
            lappend faults "port $name has no pin shape"
            continue
        }
        lassign [box_centre $box] pin_x pin_y

        set direction [$bterm getIoType]
        if {$direction eq "INPUT"} {
            set registers [registers_after [$bterm getNet]]
        } elseif {$direction eq "OUTPUT"} {
            set registers [register_before [$bterm getNet]]
        } else {
            lappend faults "port $name of group $group is $direction"
            continue
        }
        if {[llength $registers] == 0} {
            lappend faults "port $name of group $group reaches no register"
            continue
        }

        # Farthest register of the port
        set distance -1
        foreach inst $registers {
            if {![$inst isPlaced]} {
                lappend faults "register [$inst getName] of port $name is not placed"
                continue
            }
            lassign [box_centre [$inst getBBox]] cell_x cell_y
            set reach [expr {abs($cell_x - $pin_x) + abs($cell_y - $pin_y)}]
            if {$reach > $distance} {
                set distance $reach
                set register [$inst getName]
            }
        }
        if {$distance < 0} {
            continue
        }

        lappend lines [format "%-10s %-4s %-22s %-6s %3d %9.2f  %s" \
            $group $pipe $name [string tolower $direction] [llength $registers] $distance $register]
        foreach key [list "$group $pipe" "$group all"] {
            incr count($key)
            if {$distance > $limit} {
                incr over($key)
            }
            if {$distance > [lindex $worst($key) 0]} {
                set worst($key) [list $distance $name $register]
            }
        }
        if {$distance > $limit} {
            lappend beyond [format "%-10s %-4s %-22s %9.2f  %s" $group $pipe $name $distance $register]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report {}
lappend report "Layout  $def_file"
lappend report [format "Limit   %.2f um, Manhattan from pin shape centre to register centre" $limit]
lappend report ""
lappend report [format "%-10s %-4s %6s %6s %9s  %-22s %s" group pipe ports beyond worst port register]
foreach {group patterns} $groups {
    set pipes [lsort -dictionary [lmap key [array names count "$group *"] {lindex $key 1}]]
    set rows  [concat [lsearch -all -inline -not $pipes all] [lsearch -all -inline $pipes all]]
    foreach pipe $rows {
        lappend keys [list $group $pipe]
    }
}
foreach key $keys {
    lassign $key group pipe
    lassign $worst($key) distance name register
    if {$count($key) == 0} {
        lappend report [format "%-10s %-4s %6d %6d %9s  %-22s %s" $group $pipe 0 0 - - -]
        continue
    }
    lappend report [format "%-10s %-4s %6d %6d %9.2f  %-22s %s" \
        $group $pipe $count($key) $over($key) $distance $name $register]
}
lappend report ""
lappend report "Ports beyond the limit: [llength $beyond]"
foreach line $beyond {
    lappend report "  $line"
}
lappend report ""
lappend report [format "%-10s %-4s %-22s %-6s %3s %9s  %s" group pipe port dir regs reach "farthest register"]
set report [concat $report $lines]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel

foreach line [lrange $report 0 [expr {[llength $report] - [llength $lines] - 3}]] {
    puts $line
}
puts "Full table in $report_file"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Every fault goes to the report, the first ten to the log
if {[llength $faults]} {
    set channel [open $report_file a]
    puts $channel "\nPorts and groups without a measure: [llength $faults]"
    foreach fault $faults {
        puts $channel "  $fault"
    }
    close $channel
}
foreach fault [lrange $faults 0 9] {
    puts "port_reach: $fault"
}
if {[llength $faults] > 10} {
    puts "port_reach: [expr {[llength $faults] - 10}] more in $report_file"
}
set verdict {}
foreach {group patterns} $groups {
    set key "$group all"
    if {[info exists over($key)] && $over($key) > 0} {
        lassign $worst($key) distance name register
        lappend verdict [format "%s %d of %d ports beyond %.2f um, worst %s at %.2f um" \
            $group $over($key) $count($key) $limit $name $distance]
    }
}
if {[llength $faults]} {
    lappend verdict "[llength $faults] ports or groups without a measure, first: [lindex $faults 0]"
}
if {[llength $verdict]} {
    puts "PORT REACH FAIL  [join $verdict {, }]"
    exit 1
}
puts "PORT REACH PASS"
