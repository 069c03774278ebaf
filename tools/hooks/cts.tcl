# ============================================================================
# cts.tcl  Tree builder options of laypnr
# ============================================================================

# Bounds
# Without a skew bound the builder spends skew on data paths.
lappend cts_options -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# Buffers only, so that every net behind a gate carries its clock upright,
# and no copies of the root muxes or clock gates
lappend cts_options -no_inverters -no_gate_clones
