#!/bin/bash
# Runs every CI target, keeps going past a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

targets=(signoff-function ci-model-ref ci-grade-bad ci-flow ci-early check-floorplan ci-floorplan-bad four-state utilization
    ci-checks-bad check-views-bad eco1-src eco1-patch-bad eco1-function eco1-model-ref eco1-early eco2-src eco2-function
    eco2-model-ref eco2-early eco2-bench-unrepaired)
passed=0
failed=0
for target in "${targets[@]}"; do
    echo "=== $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        echo "=== $target FAILED in $(( $(date +%s) - start )) s"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
