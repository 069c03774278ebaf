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

# Extracted parasitics
if {$layout} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [require_env POWER_RCX_RULES]
    write_spef [require_env POWER_SPEF]
    read_spef [require_env POWER_SPEF]
    report_parasitic_annotation
}

# Activity
read_vcd -scope [require_env POWER_SCOPE] [require_env POWER_VCD]
report_activity_annotation

puts "POWER REPORT BEGIN"
report_power -digits 6
puts "POWER REPORT END"
