# ============================================================================
# hvx_fast_func.sdc  Functional mode constraints of the 1.25 GHz grade
# ============================================================================

# Pipe period (ps)
set pipe_period 800

# Bound of the scan ports in this mode (ps). The chain heads need about
# 500 ps of delay at SS for shift hold, since tclk reaches them about
# 440 ps late against a pin budget of 0, and functional setup repair that
# sees one 800 ps period shortens what shift hold repair builds. Nothing
# reads scan_in in this mode, so two periods bound it.
set scan_port_bound 1600

source [file join [file dirname [info script]] hvx_func.sdc]
