# ============================================================================
# hvx_split_func.sdc  Functional mode constraints of release 4.0
# ============================================================================

# Bound of the scan ports in this mode (ps). On the taller die tclk reaches
# the chain heads late enough that shift hold needs a chain longer than one
# period at SS, and functional setup repair on the global routes shortened
# what shift hold repair had built, until the routed shift repair built
# 650 ps again and scan_in[1] missed this bound by 370 ps. Nothing reads
# scan_in in this mode, so two periods bound it, as in the 1.25 GHz grade.
set scan_port_bound 1882

source [file join [file dirname [info script]] hvx_func.sdc]
