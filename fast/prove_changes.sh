#!/usr/bin/env bash
# ============================================================================
# prove_changes.sh  Merge and stager against an earlier release
# ============================================================================

# Arguments: the earlier rtl folder, the changed rtl folder, work folder,
# then the proofs to run (all when none are named)
set -uo pipefail

release=$1
grade=$2
folder=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)

verdict() {
    echo "PROVE CHANGES $1"
    exit "$2"
}

for tool in yosys python3; do
    command -v $tool > /dev/null || { echo "prove_changes: $tool not found"; verdict FAIL 1; }
done

# Staging depth as the top sets it, which must be the same in both versions
depth() {
    sed -n 's/^ *parameter *STAGE_DEPTH *= *\([0-9][0-9]*\).*/\1/p' "$1/hvx.v" 2>/dev/null | head -1
}
depth=$(depth "$grade")
if [ -z "$depth" ] || [ "$depth" != "$(depth "$release")" ]; then
    echo "prove_changes: no common STAGE_DEPTH in $release/hvx.v and $grade/hvx.v"
    verdict FAIL 1
fi

# Proofs: name, module, parameters. The stager is proved with the
# credit-violation flag on each of its two clocks.
proofs=(
    "merge        hvx_merge   "
    "stager       hvx_stager  STAGE_DEPTH=$depth NO_CREDIT_GATED=0"
    "stager_flag  hvx_stager  STAGE_DEPTH=$depth NO_CREDIT_GATED=1"
)
selected=("$@")

# ----------------------------------------------------------------------------
# Elaborate, read the gates as enables, prove
# ----------------------------------------------------------------------------

failed=0
ran=0

for entry in "${proofs[@]}"; do
    read -r name module parameters <<< "$entry"
    if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
        continue
    fi
    ran=$((ran + 1))
    work=$folder/$name
    rm -rf "$work" && mkdir -p "$work"

    chparam=""
    for setting in $parameters; do
        chparam="$chparam -set ${setting%%=*} ${setting#*=}"
    done
    [ -n "$chparam" ] && chparam="chparam$chparam $module;"

    ok=1
    for version in release grade; do
        [ $version = release ] && rtl=$release || rtl=$grade
        for file in hvx_clock_gate.v $module.v; do
            test -r "$rtl/$file" || { echo "$name: no $rtl/$file"; ok=0; }
        done
        [ $ok = 1 ] || break

        yosys -q -l "$work/$version.elaborate.log" -p "read_verilog -lib $rtl/hvx_clock_gate.v; \
            read_verilog -mem2reg $rtl/$module.v; $chparam \
            hierarchy -check -top $module; proc; opt_clean; \
            write_json $work/$version.elaborated.json" > /dev/null 2>&1 \
            || { echo "$name: elaboration of $rtl/$module.v failed, see $work/$version.elaborate.log"; ok=0; break; }

        python3 "$here/gate_enables.py" "$work/$version.elaborated.json" "$work/$version.json" \
            --top "$module" --name $version \
            --names "$work/$version.names" --points "$work/$version.points" \
            > "$work/$version.gates.log" 2>&1 \
            || { cat "$work/$version.gates.log"; echo "$name: gates of the $version not read as enables"; ok=0; break; }
        grep -v "registers behind" "$work/$version.gates.log" | sed "s/^gate_enables: /$name: $version: /"
    done

    if [ $ok = 1 ] && ! cmp -s "$work/release.names" "$work/grade.names"; then
        diff "$work/release.names" "$work/grade.names" | head -10
        echo "$name: the versions hold different registers or ports"
        ok=0
    fi

    if [ $ok = 1 ]; then
        (cd "$work" && yosys -q -l equiv.log -s "$here/prove_changes.ys" > /dev/null 2>&1)
        status=$?
        points=$(cat "$work/release.points")
        found=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:$/\1/p' "$work/equiv.log" | tail -1)
        proven=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven.*/\1/p' "$work/equiv.log" | tail -1)
        if [ $status -ne 0 ]; then
            grep "ERROR" "$work/equiv.log" | head -4
            sed -n 's/^ *Unproven \$equiv [^ ]*: \\\([^ ]*\)_gold .*/\1/p' "$work/equiv.log" \
                | sort | uniq -c | sort -k2 | awk -v name="$name" '{ print name ": unproven " $2 " (" $1 " bits)" }' | head -12
            echo "$name: ${proven:-no} of ${found:-no} points proven, see $work/equiv.log"
            ok=0
        elif [ "$found" != "$points" ] || [ "$proven" != "$points" ]; then
            echo "$name: $proven of $found points proven, but $points points expected from the register and output names"
            ok=0
        else
            echo "$name: $proven of $points points proven (every register and output bit, aliases included)"
        fi
    fi

    [ $ok = 1 ] || failed=$((failed + 1))
done

[ $ran -gt 0 ] || { echo "prove_changes: no proof named ${selected[*]}"; verdict FAIL 1; }
[ $failed = 0 ] || verdict FAIL 1
verdict PASS 0
