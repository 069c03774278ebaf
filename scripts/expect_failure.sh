#!/usr/bin/env bash
# ============================================================================
# expect_failure.sh  A check run on a bad input must fail
# ============================================================================

# Arguments: name of the case, text the failure must show, command with its
# arguments
set -uo pipefail

name=$1
symptom=$2
shift 2

output=$("$@" 2>&1)
status=$?
verdict=$(printf '%s\n' "$output" | grep -E "^[A-Z ]+ (FAIL|PASS)" | tail -1)

# A crash is no demonstration: the check must run, give its verdict and
# name the fault that was put in
if [ "$status" -ne 0 ] && [[ "$verdict" == *" FAIL"* ]] && [[ "$output" == *"$symptom"* ]]; then
    printf '%s\n' "$output" | tail -8
    echo "$name: failure seen as expected"
    exit 0
fi

printf '%s\n' "$output" | tail -20
if [ "$status" -eq 0 ]; then
    echo "$name: the bad input passed the check"
elif [[ "$verdict" == *" FAIL"* ]]; then
    echo "$name: the check failed without showing '$symptom'"
else
    echo "$name: the check gave no verdict (exit status $status)"
fi
exit 1
