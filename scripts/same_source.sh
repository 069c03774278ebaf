#!/usr/bin/env bash
# ============================================================================
# same_source.sh  Source files of a build equal to a reference copy
# ============================================================================
# Usage: same_source.sh [--differ] REFERENCE CANDIDATE FILE...
# With --differ, every file named must differ from the reference instead.
set -u
differ=0
if [ "${1:-}" = "--differ" ]; then
    differ=1
    shift
fi
reference=$1
candidate=$2
shift 2
status=0
for file in "$@"; do
    if [ ! -r "$reference/$file" ] || [ ! -r "$candidate/$file" ]; then
        echo "SAME SOURCE FAIL: $file is missing from $reference or $candidate"
        exit 2
    fi
    if cmp -s "$reference/$file" "$candidate/$file"; then
        if [ $differ = 1 ]; then
            echo "same-source: $file is unchanged from $reference"
            status=1
        fi
    elif [ $differ = 0 ]; then
        echo "same-source: $file differs from $reference"
        status=1
    fi
done
if [ $status = 1 ]; then
    echo "SAME SOURCE FAIL"
elif [ $differ = 1 ]; then
    echo "SAME SOURCE PASS: $# files changed from $reference"
else
    echo "SAME SOURCE PASS: $# files equal to $reference"
fi
exit $status
