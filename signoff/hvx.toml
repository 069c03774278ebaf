# ============================================================================
# hvx.toml  Sign-off configuration of the exchanger
# ============================================================================

include = "signoff/hvx.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/hvx/synth/hvx_synth.v"
def   = "build/hvx/final/hvx_final.def"
gds   = "build/hvx/final/hvx_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/hvx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hvx_shift.sdc"]

# Macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
