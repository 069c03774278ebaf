#!/usr/bin/env bash
# ============================================================================
# sim_check.sh  Verdict of a check bench from its log
# ============================================================================

# Arguments: result tag, log file, command with its arguments
set -uo pipefail

tag=$1
log=$2
shift 2

"$@" > "$log" 2>&1
status=$?

# A pass needs a clean exit and the bench's own pass line
result=$(grep -E "^$tag (PASS|FAIL)" "$log" | tail -1)
if [ "$status" -eq 0 ] && [[ "$result" == "$tag PASS"* ]] && ! grep -q "^$tag FAIL" "$log"; then
    echo "$result"
    exit 0
fi

grep -E "^$tag " "$log" | grep -v -E "^$tag (PASS|FAIL)" | tail -12
if [ -n "$result" ]; then
    echo "$result"
else
    echo "$tag FAIL: no verdict (exit status $status), see $log"
fi
exit 1
