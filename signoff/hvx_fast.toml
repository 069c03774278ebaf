# ============================================================================
# hvx_fast.toml  Sign-off of release 2.0, the 1.25 GHz grade
# ============================================================================

include = ["signoff/hvx_fast.limits.toml", "signoff/hvx_fast_common.toml"]
design  = "build/hvx-fast/source/design.json"
patience = 3

# The signed-off layout carries the spare cells. The spare plan reads the
# timing of the layout before them, judged with layout = "final".
[vars]
layout = "release"

[files]
synth = "build/hvx-fast/synth/hvx_synth.v"
def   = "build/hvx-fast/$layout/hvx_final.def"
gds   = "build/hvx-fast/$layout/hvx_final.gds"

