# ============================================================================
# eco.tcl  Last timing repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_corners $::env(ECO_CORNERS)

read_db [require_env IN_ODB]

# Settings of the router's own repair come from its hook.
source [require_env REPAIR_HOOK]

set ::clock_tree_built 1
set mode [require_env ECO_MODE]
read_sdc [require_env [string toupper $mode]_SDC]

set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/eco_$mode.txt w]

set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]

extract_parasitics -ext_model_file [require_env RCX_RULES] -for_timing
note $out "mode $mode, routed"
timing_figures $out

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only ends that still fail are mended, with the routes of the nets that
# change rebuilt around the rest. Hold is mended below its margin, not
# below zero, since sign-off's extraction reads short paths up to a few ps
# faster than this one. A release may keep a wider margin in shift.
set hold_margin [require_env ECO_HOLD_MARGIN]
if {$mode eq "shift" && [info exists ::env(ECO_SHIFT_HOLD_MARGIN)] && $::env(ECO_SHIFT_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_SHIFT_HOLD_MARGIN)
}
set setup_ends [sta::endpoint_violation_count max]
set hold_ends  [expr {[worst_slack -min] < $hold_margin}]
if {$setup_ends || $hold_ends} {
    global_route -start_incremental
    if {$mode eq "func" && $setup_ends} {
        repair_timing -setup -setup_margin [require_env ECO_SETUP_MARGIN]
    }
    if {$hold_ends} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_${mode}_drc.rpt -verbose 1

    source [require_env ROUTE_HOOK]

    extract_parasitics -ext_model_file [require_env RCX_RULES] -for_timing
    note $out ""
    note $out "mode $mode, after repair"
    timing_figures $out
}
close $out

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
