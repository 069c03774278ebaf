# ============================================================================
# parasitic_cover.tcl  Drivers left without extracted parasitics
# ============================================================================

# An output pin with no net (a spare cell's open output) drives nothing and
# has nothing to extract, so it is counted apart. Every other unannotated
# or partly annotated driver is returned as missing.
proc parasitic_cover {} {
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    set section ""
    set listed {unannotated {} partial {}}
    set counts {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            dict set counts unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            dict set counts partial $count
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin] && $section ne ""} {
            dict lappend listed $section $pin
        } elseif {[string trim $line] ne ""} {
            error "parasitic annotation: unparsed line '$line'"
        }
    }
    foreach section {unannotated partial} {
        if {![dict exists $counts $section]} {
            error "parasitic annotation: no count of $section drivers"
        }
        if {[dict get $counts $section] != [llength [dict get $listed $section]]} {
            error "parasitic annotation: $section drivers counted [dict get $counts $section],\
                   listed [llength [dict get $listed $section]]"
        }
    }

    set open 0
    set missing [dict get $listed partial]
    foreach name [dict get $listed unannotated] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            if {[llength [get_ports -quiet $name]] == 1} {
                lappend missing $name
                continue
            }
            error "parasitic annotation: no pin or port $name"
        }
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            incr open
        } else {
            lappend missing $name
        }
    }
    return [list $open $missing]
}
