# ============================================================================
# finish.tcl  Fill, final checks and hand-off views
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]

# A timing view is written in a session of one corner, since with several
# loaded the fast view takes the slow clock-to-output. It is timed on
# sign-off's extraction of that corner.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    load_corners $corner
    read_db [require_env IN_ODB]

    # Each arc would carry the input's driving cell, which the block's user
    # gives anew, so the constraints are read from copies without it.
    set view_sdc_dir [file join [require_env REPORT_DIR] view_sdc_$corner]
    file mkdir $view_sdc_dir
    foreach sdc [glob [file join [file dirname [require_env FUNC_SDC]] *.sdc]] {
        set in  [open $sdc]
        set out [open [file join $view_sdc_dir [file tail $sdc]] w]
        while {[gets $in line] >= 0} {
            if {![regexp {^\s*set_driving_cell\M} $line]} {
                puts $out $line
            }
        }
        close $in
        close $out
    }
    # The port delays count from the mean clock arrival, so the wires are
    # read ahead of the constraints.
    read_spef [require_env VIEW_SPEF]
    set ::clock_tree_built 1
    read_sdc [file join $view_sdc_dir [file tail [require_env FUNC_SDC]]]
    write_timing_model -corner $corner -library_name [require_env DESIGN]_$corner \
        -cell_name [require_env DESIGN] [require_env VIEW_FILE]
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
