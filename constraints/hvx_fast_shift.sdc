# ============================================================================
# hvx_fast_shift.sdc  Scan shift mode constraints of the 1.25 GHz grade
# ============================================================================

# Pipe period (ps)
set pipe_period 800

source [file join [file dirname [info script]] hvx_shift.sdc]
