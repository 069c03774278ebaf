# ============================================================================
# repair.tcl  Repair settings of laypnr for a release
# ============================================================================

# Area that setup repair may spend for 1% of the period, where a release
# sets it; otherwise laypnr's own price
if {[info exists ::env(REPAIR_AREA_PER_PERIOD)] && $::env(REPAIR_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
}
