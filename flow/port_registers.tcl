# ============================================================================
# port_registers.tcl  Port registers beside their pins
# ============================================================================

# Where a release asks, each flop that a pipe's port reaches through
# buffers and inverters (forward from an input, back from an output) is set
# beside its pin: a flop of a unit strip at its pin's height in the strip,
# any other at the core's edge by its pin. The placer otherwise draws a
# register toward its logic, up to 23 um from its pin along release 4.0's
# quarter of 39.9 um, and up to 89 um for an input register and 114 um for
# a credit register of release 1.0, which has no ingress strips. The scan
# stage sets them before it orders the chains by place, and the placement
# stage holds them where legalization leaves them while it improves the
# rest.

proc port_registers_wanted {} {
    return [expr {[info exists ::env(PORT_REGISTERS_AT_PINS)] && $::env(PORT_REGISTERS_AT_PINS) eq "1"}]
}

# Each port register once, with the centre of its pin
proc port_registers {block} {
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^(in|out)[0-9]+_} [$bterm getName]]} {
            continue
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set input_side [expr {[$bterm getIoType] eq "INPUT"}]
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$input_side != [$iterm isInputSignal]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    foreach next [$inst getITerms] {
                        if {($input_side ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                            lappend pending [$next getNet]
                        }
                    }
                } elseif {[regexp {^(DFF|SDF)} $master] && ![dict exists $registers [$inst getName]]} {
                    dict set registers [$inst getName] [list $inst $pin_x $pin_y]
                }
            }
        }
    }
    return [dict values $registers]
}

# Set each port register beside its pin, and return how many were set and
# how many of them went to the core's edge
proc set_port_registers {block} {
    set core  [$block getCoreArea]
    set edge  0
    set registers [port_registers $block]
    foreach entry $registers {
        lassign $entry inst pin_x pin_y
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        if {[$inst getGroup] eq "NULL"} {
            set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
            incr edge
        }
        $inst setLocation $x $y
    }
    return [list [llength $registers] $edge]
}
