# ============================================================================
# gds.tcl  GDS stream of laypnr, merged with the cell layouts
# ============================================================================

# The bank macro has no layout in the kit and stays an empty cell, which
# sign-off takes as a black box.
write_gds -tech [require_env GDS_TECH] -cells [require_env GDS_CELLS] \
    -allow_empty [require_env GDS_ALLOW_EMPTY] [require_env FINAL_GDS]
