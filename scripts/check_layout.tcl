# ============================================================================
# check_layout.tcl  Settings and layout reading of the layout checks
# ============================================================================

# A check sets check_name before it sources this file.
proc fail {text} {
    puts "$::check_name FAIL  $text"
    exit 1
}

proc require_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "setting $name is not given"
    }
    return $::env($name)
}

# Technology, cells and macro, then the layout
proc read_layout {def_file} {
    if {![file readable $def_file]} {
        fail "layout '$def_file' cannot be read"
    }
    read_lef [require_env TECH_LEF]
    foreach lef [require_env CELL_LEFS] {
        read_lef $lef
    }
    read_lef [require_env MACRO_LEF]
    if {[catch {read_def $def_file} message]} {
        fail "layout '$def_file' cannot be read: $message"
    }
}
