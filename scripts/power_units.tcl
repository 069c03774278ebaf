# ============================================================================
# power_units.tcl  Power of every instance, with its clock and data sources
# ============================================================================

# The design, parasitics, activity and report_power of the ratio check
source [file join [file dirname [file normalize [info script]]] power.tcl]

set table_file [require_env POWER_UNITS_TABLE]
set scene [sta::cmd_scene]

# Driving instance of a net, or the port that drives it
proc net_driver {net} {
    global drivers
    set name [get_full_name $net]
    if {[info exists drivers($name)]} {
        return $drivers($name)
    }
    set driver "-"
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            if {[$pin is_top_level_port]} {
                set driver "port:[get_full_name $pin]"
            } else {
                set driver [get_full_name [$pin instance]]
            }
            break
        }
    }
    $pins finish

    # A net on an input port lists no driving pin, and keeps the port's name
    if {$driver eq "-" && [llength [get_ports -quiet $name]]} {
        set driver "port:$name"
    }
    set drivers($name) $driver
    return $driver
}

# One row per leaf instance with a Liberty cell. The clock flag is set when
# every output lies on a propagated clock, which is how report_power puts
# a cell in its clock group. Each input pin is listed with the instance that
# drives it, and a star marks a pin on a clock.
set table [open $table_file w]
puts $table [join {instance master clock internal switching leakage inputs} "\t"]
set rows 0
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set outputs 0
    set clock_outputs 0
    set inputs {}
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set net [$pin net]
        if {[$pin is_driver]} {
            incr outputs
            if {[sta::is_clock $pin]} {
                incr clock_outputs
            }
        } elseif {$net ne "NULL" && $net ne ""} {
            set mark [expr {[sta::is_clock $pin] ? "*" : ""}]
            lappend inputs "[$pin port_name]$mark=[net_driver $net]"
        }
    }
    $pins finish
    set clock [expr {$clock_outputs == $outputs ? 1 : 0}]
    puts $table [join [list [get_full_name $inst] [get_name $cell] $clock \
        [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage] \
        [join $inputs " "]] "\t"]
    incr rows
}
puts $table "# rows $rows"
close $table
puts "POWER UNITS TABLE $rows rows in $table_file"
