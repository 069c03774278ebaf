# ============================================================================
# power.tcl  Typical-corner power of one activity dump
# ============================================================================

proc require_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}

# Views
foreach lef [require_env POWER_LEFS] {
    read_lef $lef
}
foreach lib [require_env POWER_LIBS] {
    read_liberty $lib
}

# Design, from the layout where one is given
set layout [expr {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""}]
if {$layout} {
    read_def [require_env POWER_DEF]
    set ::clock_tree_built 1
} else {
    read_verilog [require_env POWER_NETLIST]
    link_design [require_env POWER_TOP]
}
read_sdc [require_env POWER_SDC]

# Parasitics of the sign-off extraction
if {$layout} {
    read_spef [require_env POWER_SPEF]
    source [file join [file dirname [file normalize [info script]]] parasitic_cover.tcl]
    lassign [parasitic_cover] open missing
    puts "parasitics open $open missing [llength $missing]"
    puts "nets [llength [get_nets *]]"
}

# Activity
read_vcd -scope [require_env POWER_SCOPE] [require_env POWER_VCD]
report_activity_annotation

# Clock periods in seconds
set time_scale [sta::unit_scale time]
foreach clock [all_clocks] {
    puts [format "clock %s %.6e" [get_name $clock] [expr {[get_property $clock period] * $time_scale}]]
}

puts "POWER REPORT BEGIN"
report_power -digits 6
puts "POWER REPORT END"
