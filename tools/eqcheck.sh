#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh  Equivalence of a netlist against the RTL
# ============================================================================
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: eqcheck.sh RUN_FOLDER NETLIST synth|scanned STAGES_FOLDER" >&2
    exit 2
fi
run_folder=$1
netlist=$2
mode=$3
stages=$4
root=$(pwd)

case $mode in
    synth|scanned) ;;
    *) echo "eqcheck.sh: unknown mode $mode" >&2; exit 2 ;;
esac

# Run folder
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
mkdir -p "$run_folder"
run_folder=$(realpath "$run_folder")
rm -rf "$run_folder/in" "$run_folder/pass" "$run_folder"/eqcheck.*
mkdir "$run_folder/in"
cp "$netlist" "$run_folder/in/netlist.v"
cp -r "$stages" "$run_folder/in/stages"

# Scan ports
# A stitched netlist drives the scan outputs from the chains, which the RTL
# ties low, so they leave both designs and scan_en is held at 0.
remove_ports=()
if [ "$mode" = scanned ]; then
    for port in $EQUIV_SCAN_OUTPUTS; do
        remove_ports+=(--remove-port "$port")
    done
    python3 - "$run_folder/in/netlist.v" "$EQUIV_TOP" $EQUIV_SCAN_OUTPUTS <<'PYTHON'
import re
import sys

path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"eqcheck.sh: module {top} not found in {path}")
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name.lstrip("\\").split("[")[0] not in ports]
if len(kept) == len(names):
    sys.exit(f"eqcheck.sh: none of {' '.join(ports)} is a port of {top}")
body_start = header.end()
body = text[body_start:]
for port in ports:
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"eqcheck.sh: no output declaration of {port}")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start] + body
open(path, "w").write(text)
PYTHON
fi

# Reference
parameter_flags=()
for parameter in $EQUIV_PARAMETERS; do
    parameter_flags+=(-G "$parameter")
done
lib_flags=()
for lib in $EQUIV_LIBS; do
    lib_flags+=(--lib "$lib")
done
$SYNTHESIS ref --top "$EQUIV_TOP" "${lib_flags[@]}" "${parameter_flags[@]}" \
    "${remove_ports[@]}" --threads "$EQUIV_THREADS" \
    --findings "$run_folder/in/reference.findings" \
    -o "$run_folder/in/reference.v" $EQUIV_RTL > "$run_folder/reference.out" 2>&1 || {
    tail -20 "$run_folder/reference.out"
    exit 1
}

# Unknown values of the reference
# The one unknown of hvx is the default of a parallel mux that the
# reference writer builds for the bridge's request level, and it cannot
# reach a register. Unknowns stay free, so that a reachable one from the
# RTL ends the proof without an answer instead of passing.
golden_x=free
echo "reference findings:"
awk '{print $1}' "$run_folder/in/reference.findings" | sort | uniq -c
echo "golden_x: $golden_x"

# Job
quote_list() {
    local item
    local list=""
    for item in "$@"; do
        list="$list${list:+, }'$item'"
    done
    printf '%s' "$list"
}
sed -e "s|@TOP@|$EQUIV_TOP|" \
    -e "s|@LIBS@|$(quote_list $EQUIV_LIBS)|" \
    -e "s|@CLOCKS@|$(quote_list $EQUIV_CLOCKS)|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    "$root/tools/eqcheck.yaml.in" > "$run_folder/job.yaml"
if [ "$mode" = scanned ]; then
    echo "constants: {$EQUIV_SCAN_ENABLE: 0}" >> "$run_folder/job.yaml"
fi
if [ -n "$EQUIV_IGNORED_CELLS" ]; then
    echo "ignored_cells: [$(quote_list $EQUIV_IGNORED_CELLS)]" >> "$run_folder/job.yaml"
fi

# Proof
# Only exit 0 is a pass: 2 is no answer, which can hide a real difference.
cd "$run_folder"
status=0
$EQUIVALENCE --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -15 eqcheck.out
if [ $status -ne 0 ]; then
    echo "eqcheck.sh: $netlist is not proved equal to the RTL (exit $status)" >&2
    exit 1
fi
grep -i -m1 -E 'equivalent|pass' eqcheck.out > pass || echo "exit 0" > pass
