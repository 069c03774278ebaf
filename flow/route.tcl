# ============================================================================
# route.tcl  Global and detailed routing on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] backend.tcl]
load_corners $::env(ROUTE_CORNERS)

read_db [require_env IN_ODB]

# Settings of the router's own repair come from its hook.
source [require_env REPAIR_HOOK]

set ::clock_tree_built 1
read_sdc [require_env FUNC_SDC]

set block      [ord::get_db_block]
set report_dir [require_env REPORT_DIR]
set out        [open $report_dir/route.txt w]

set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]
# Capacity held back for the detailed router, by layer range. The upper
# layers keep more, since the supply straps already take their share.
foreach {layers adjustment} [require_env ROUTE_LAYER_ADJUSTMENT] {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# An overflow stops the stage here, with the congestion report written.
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
note $out "global route"
timing_figures $out

# Slew, load, setup and hold on the global routes, with the routes mended
# behind them
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [require_env SETUP_MARGIN]
repair_timing -hold  -hold_margin  [require_env HOLD_MARGIN]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
note $out ""
note $out "global route, after repair"
timing_figures $out

write_db [file rootname [require_env OUT_ODB]]_global.odb

# Detailed routing starts only on a clean global route with timing nearly
# met, so that a long run is never spent on a layout that must change.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_setup < -[require_env ROUTE_SETUP_LIMIT] || $worst_hold < -[require_env ROUTE_HOLD_LIMIT]} {
    close $out
    error "timing not near enough for detailed routing: setup $worst_setup ps, hold $worst_hold ps"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# The router's own checks on the routed layout
source [require_env ROUTE_HOOK]

extract_parasitics -ext_model_file [require_env RCX_RULES] -for_timing
note $out ""
note $out "detailed route, extracted"
timing_figures $out
close $out

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
