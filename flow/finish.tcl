# ============================================================================
# finish.tcl  Fill, final checks and hand-off views
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

# A timing view is written in a session of one corner, since with several
# loaded the fast view takes the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    load_corners $corner
    read_db [require_env IN_ODB]
    set ::clock_tree_built 1
    read_sdc [require_env FUNC_SDC]

    # Each arc would carry the input's driving cell, which the block's
    # user gives anew.
    set_drive 0 [all_inputs]

    extract_parasitics -ext_model_file [require_env RCX_RULES]
    write_timing_model -corner $corner -library_name [require_env DESIGN]_$corner \
        -cell_name [require_env DESIGN] [require_env VIEW_FILE]
    write_spef [file rootname [require_env VIEW_FILE]].spef
    exit
}

load_corners slow
read_db [require_env IN_ODB]

set block      [ord::get_db_block]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/finish.txt w]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

note $out "standard cell area: [format %.1f [standard_cell_area]] um2"

# Every gap in every row gets a filler, so that wells and rails run on.
filler_placement [require_env FILL_CELLS]
global_connect
check_placement -verbose

# Each row must be covered site by site.
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set filled {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
        dict incr filled [$box yMin] [expr {[$box xMax] - [$box xMin]}]
    }
}
set open_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set used [expr {[dict exists $filled [$box yMin]] ? [dict get $filled [$box yMin]] : 0}]
    if {$used < [$box xMax] - [$box xMin]} {
        incr open_rows
    }
}
note $out "rows with open sites: $open_rows of [llength [$block getRows]]"
if {$open_rows} {
    error "$open_rows rows have open sites after fill"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      [require_env OUT_ODB]
write_def     [require_env OUT_DEF]
write_verilog [require_env FINAL_NETLIST]
write_verilog -include_pwr_gnd [file rootname [require_env FINAL_NETLIST]]_power.v
write_abstract_lef -bloat_occupied_layers [require_env FINAL_LEF]

# GDS, merged with the cells' layouts by the router's own writer, with the
# block pins then drawn as metal too
source [require_env GDS_HOOK]
note $out [exec [require_env GDS_PYTHON] [file join $::flow_dir gds_pins.py] [require_env FINAL_GDS]]
close $out
