# ============================================================================
# route.tcl  Checks of laypnr on the routed layout
# ============================================================================

# Markers that the route left, mended where they can be
note $out ""
note $out "router markers left: [finish_route]"

# Opens, dead ends and rings, by metal alone
note $out "wiring faults: [check_wiring]"
