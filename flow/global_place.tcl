# ============================================================================
# global_place.tcl  First timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db  [require_env IN_ODB]
read_sdc [require_env PLACE_SDC]
set_routing_layers -signal [require_env SIGNAL_LAYERS] -clock [require_env CLOCK_LAYERS]

# Scan inputs are still open here, and scan_en holds its case value, so the
# placer sees the functional netlist only.
global_placement \
    -timing_driven \
    -density     [require_env PLACE_DENSITY] \
    -random_seed [require_env PLACE_SEED]

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db  [require_env OUT_ODB]
write_def [require_env OUT_DEF]
