#!/usr/bin/env bash
# ============================================================================
# bank_proof.sh  Two-macro bank proved equal to the 128-word bank
# ============================================================================

# Arguments: work folder, wrapper under test, release 1.3's wrapper, clock
# gate wrapper, 128-word macro model, 64-word macro model
set -uo pipefail

work=$1
wrapper=$2
reference=$3
clock_gate=$4
reference_macro=$5
split_macro=$6
proof_dir=$(cd "$(dirname "$0")" && pwd)
budget_s=${BANK_PROOF_BUDGET_S:-600}

fail() {
    echo "BANK PROOF FAIL: $*"
    exit 1
}

# Tools and sources
for program in yosys sby z3 timeout; do
    command -v $program > /dev/null || fail "$program not found"
done
for file in "$wrapper" "$reference" "$clock_gate" "$reference_macro" "$split_macro"; do
    [ -r "$file" ] || fail "$file not found"
done

# Work folder
rm -rf "$work" && mkdir -p "$work" || fail "cannot create $work"
cp "$proof_dir"/bank_proof.sby "$proof_dir"/bank_proof.sv "$proof_dir"/bank_proof_steps.v \
   "$proof_dir"/clock_gate_cell.v "$work"/ || fail "cannot copy the proof files"
cp "$wrapper"         "$work"/hvx_bank_ram.v       || fail "cannot copy $wrapper"
cp "$clock_gate"      "$work"/hvx_clock_gate.v     || fail "cannot copy $clock_gate"
cp "$reference_macro" "$work"/fakeregfile_128x64.v || fail "cannot copy $reference_macro"
cp "$split_macro"     "$work"/fakeregfile_64x64.v  || fail "cannot copy $split_macro"

# Both wrappers are named hvx_bank_ram, so the reference is renamed
sed 's/^module hvx_bank_ram\b/module reference_bank_ram/' "$reference" > "$work"/reference_bank_ram.v
grep -q '^module reference_bank_ram' "$work"/reference_bank_ram.v || fail "no hvx_bank_ram module in $reference"
grep -q 'fakeregfile_128x64' "$work"/reference_bank_ram.v || fail "$reference holds no fakeregfile_128x64"

# Proof
(cd "$work" && timeout "$budget_s" sby -f -d run bank_proof.sby > sby.log 2>&1)
status=$?
summary=$(grep -E 'summary:|DONE' "$work"/sby.log)

if [ $status -eq 124 ]; then
    tail -5 "$work"/sby.log
    fail "no verdict within $budget_s s"
fi

if [ $status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' <<< "$summary" \
        && grep -q 'successful proof by k-induction' <<< "$summary"; then
    depth=$(sed -n 's/^depth *\([0-9]*\)$/\1/p' "$work"/bank_proof.sby)
    elapsed=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$/\1/p' <<< "$summary")
    echo "bank-proof: $wrapper"
    echo "BANK PROOF PASS: read data and all 128 words equal in every step, k-induction at depth $depth in $elapsed s"
    exit 0
fi

printf '%s\n' "$summary"
failed=$(sed -n 's/.*failed assertion bank_proof\.\([a-z_]*\) .* step \([0-9]*\)$/\1 fails at step \2/p' "$work"/sby.log | sort -u)
if [ -z "$failed" ]; then
    fail "no proof and no counterexample (sby exit status $status), see $work/sby.log"
fi
while read -r assertion; do
    echo "bank-proof: $assertion"
done <<< "$failed"
fail "$wrapper fails the proof against the 128-word bank, trace in $work/run/engine_0"
