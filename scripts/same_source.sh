#!/usr/bin/env bash
# ============================================================================
# same_source.sh  Source files of a build equal to a reference copy
# ============================================================================
# Usage: same_source.sh REFERENCE CANDIDATE FILE...
set -u
reference=$1
candidate=$2
shift 2
status=0
for file in "$@"; do
    if [ ! -r "$reference/$file" ] || [ ! -r "$candidate/$file" ]; then
        echo "SAME SOURCE FAIL: $file is missing from $reference or $candidate"
        exit 2
    fi
    if ! cmp -s "$reference/$file" "$candidate/$file"; then
        echo "same-source: $file differs from $reference"
        status=1
    fi
done
if [ $status = 0 ]; then
    echo "SAME SOURCE PASS: $# files equal to $reference"
else
    echo "SAME SOURCE FAIL"
fi
exit $status
