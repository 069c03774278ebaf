#!/usr/bin/env bash
# ============================================================================
# eqcheck_netlists.sh  Equivalence of a netlist against another netlist
# ============================================================================
set -euo pipefail

if [ $# -ne 4 ] && [ $# -ne 5 ]; then
    echo "usage: eqcheck_netlists.sh RUN_FOLDER GOLDEN CANDIDATE paired|free [STAGES_FOLDER]" >&2
    exit 2
fi
run_folder=$1
golden=$2
candidate=$3
registers=$4
stages=${5:-}
root=$(pwd)

case $registers in
    paired|free) ;;
    *) echo "eqcheck_netlists.sh: unknown register rule $registers" >&2; exit 2 ;;
esac

# Run folder
# As for the RTL check: the resolved folder, with every input one level below
mkdir -p "$run_folder"
run_folder=$(realpath "$run_folder")
rm -rf "$run_folder/in" "$run_folder/pass" "$run_folder"/eqcheck.*
mkdir "$run_folder/in"
cp "$golden" "$run_folder/in/golden.v"
cp "$candidate" "$run_folder/in/netlist.v"
if [ -n "$stages" ]; then
    cp -r "$stages" "$run_folder/in/stages"
fi

# Scan outputs
# They leave both netlists where either lacks the chains, and scan_en is
# then held at 0.
if [ -n "${EQUIV_SCAN_OUTPUTS:-}" ]; then
    for netlist in "$run_folder/in/golden.v" "$run_folder/in/netlist.v"; do
        python3 - "$netlist" "$EQUIV_TOP" $EQUIV_SCAN_OUTPUTS <<'PYTHON'
import re
import sys

path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"eqcheck_netlists.sh: module {top} not found in {path}")
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name.lstrip("\\").split("[")[0] not in ports]
if len(kept) == len(names):
    sys.exit(f"eqcheck_netlists.sh: none of {' '.join(ports)} is a port of {top} in {path}")
body_start = header.end()
body = text[body_start:]
for port in ports:
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"eqcheck_netlists.sh: no output declaration of {port} in {path}")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start] + body
open(path, "w").write(text)
PYTHON
    done
fi

# Job
quote_list() {
    local item
    local list=""
    for item in "$@"; do
        list="$list${list:+, }'$item'"
    done
    printf '%s' "$list"
}
{
    echo "input_paths: ['in/golden.v', 'in/netlist.v']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [$(quote_list $EQUIV_LIBS)]"
    if [ "$registers" = paired ]; then
        echo "registers: paired"
    else
        echo "mode: replace"
    fi
    echo "clock: [$(quote_list $EQUIV_CLOCKS)]"
    echo "control_rule: off"
    if [ -n "$stages" ]; then
        echo "hints: ['in/stages']"
    fi
    if [ -n "${EQUIV_SCAN_OUTPUTS:-}" ]; then
        echo "constants: {$EQUIV_SCAN_ENABLE: 0}"
    fi
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET_S"
    echo "report_json: 'eqcheck.json'"
    echo "log_file: 'eqcheck.log'"
} > "$run_folder/job.yaml"

# Proof
# Only exit 0 is a pass: 2 is no answer, which can hide a real difference.
cd "$run_folder"
status=0
$EQUIVALENCE --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -15 eqcheck.out
case $status in
    0) outcome="proved equal to" ;;
    1) outcome="differs from" ;;
    2) outcome="has no answer against" ;;
    *) outcome="was refused against" ;;
esac
if [ $status -ne 0 ]; then
    echo "EQUIVALENCE FAIL: $candidate $outcome $golden (exit $status)"
    exit 1
fi
grep -i -m1 -E 'equivalent|pass' eqcheck.out > pass || echo "exit 0" > pass
echo "EQUIVALENCE PASS: $candidate $outcome $golden"
