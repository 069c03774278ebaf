# ============================================================================
# prove_changes.ys  Register correspondence of release 1.3 and the grade
# ============================================================================

read_json release.json
read_json grade.json

# Registers and outputs paired by name, one set of inputs
equiv_make release grade equiv
hierarchy -top equiv

# One step from any pair of equal states, so every register's next state
# and every output must be the same function of state and inputs
equiv_induct -seq 1 equiv
equiv_status -assert equiv
