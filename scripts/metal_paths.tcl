# ============================================================================
# metal_paths.tcl  Length and slack of the nets an ECO adds
# ============================================================================

proc require_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}

set def_file  [require_env MEASURE_DEF]
set spef_file [require_env MEASURE_SPEF]
set corner    [require_env MEASURE_CORNER]
set out_file  [require_env MEASURE_OUT]
set net_file  [require_env METAL_NETS]

foreach file [list $def_file $spef_file $net_file] {
    if {![file readable $file]} {
        error "cannot read '$file'"
    }
}
if {[file mtime $spef_file] < [file mtime $def_file]} {
    error "extraction '$spef_file' is older than the layout '$def_file'"
}

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------

read_lef [require_env TECH_LEF]
foreach lef [require_env CELL_LEFS] {
    read_lef $lef
}
read_lef [require_env MACRO_LEF]
foreach lib [require_env MEASURE_LIB_FILES] {
    read_liberty $lib
}

read_def $def_file
read_spef $spef_file

# A driver without extracted parasitics would be timed as if it had no wire
source [file join [file dirname [file normalize [info script]]] parasitic_cover.tcl]
lassign [parasitic_cover] open missing
if {[llength $missing]} {
    error "parasitics do not cover the layout: [llength $missing] drivers, first [lindex $missing 0]"
}

set ::clock_tree_built 1
read_sdc [require_env MEASURE_SDC]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# The nets are the added and reconnected rows of the wiring comparison,
# with the routed length of each in um
set nets {}
set list_file [open $net_file]
foreach line [split [read $list_file] \n] {
    lassign [split $line \t] label name length
    if {$label in {added reconnected}} {
        if {![string is double -strict $length]} {
            error "no length for $name in '$net_file'"
        }
        lappend nets [list $label $name $length]
    }
}
close $list_file
if {![llength $nets]} {
    error "no added or reconnected net in '$net_file'"
}

proc worst {name side} {
    set ends [find_timing_paths -through [get_nets $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set slack ""
    foreach end $ends {
        set value [expr {[$end slack] * 1e12}]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set endpoint [get_full_name [$end pin]]
        }
    }
    if {$slack eq ""} {
        return [list none -]
    }
    return [list [format %.1f $slack] $endpoint]
}

set out [open $out_file w]
puts $out [join {change net length_um setup_ps setup_end hold_ps hold_end} \t]
foreach entry $nets {
    lassign $entry label name length
    if {![llength [get_nets -quiet $name]]} {
        error "no net $name in the layout"
    }
    puts $out [join [concat [list $label $name $length] [worst $name max] [worst $name min]] \t]
}
close $out
puts "metal paths: [llength $nets] nets at $corner in $out_file"
