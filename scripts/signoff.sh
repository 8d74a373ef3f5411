#!/bin/bash
# Builds the design to GDS, then runs sign-off and every own check on the final database, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

final=build/magpie_l2/7_final.odb
if ! make --no-print-directory gds; then
    echo "the flow stopped before the GDS"
    exit 1
fi

# hand-off views, which sign-off holds equal to the committed ones
if ! make --no-print-directory views; then
    echo "the hand-off views were not written"
    exit 1
fi

# sign-off first, since the timing statement reads its report
checks=(
    "signoff-run"
    "scan-shift SCAN_DB=$final"
    "clock-report CLOCK_DB=$final"
    "trunk-layers"
    "route-opens OPENS_DB=$final"
    "four-state"
    "utilization"
    "timing-statement"
    "check-views"
)
passed=0
failed=0
for check in "${checks[@]}"; do
    echo "=== $check"
    start=$(date +%s)
    # shellcheck disable=SC2086
    if make --no-print-directory $check; then
        passed=$((passed + 1))
        echo "=== $check passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        echo "=== $check FAILED in $(( $(date +%s) - start )) s"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
