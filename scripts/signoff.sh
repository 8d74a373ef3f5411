#!/bin/bash
# Builds release 1.2 to GDS and signs it off with every own check, applies ECO 1 to its final database and ECO 2 to
# ECO 1's, signs each ECO design off the same way, and ends with the count.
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

passed=0
failed=0
run_checks() {
    local check start
    for check in "$@"; do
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
}

# The base's sign-off runs beside the ECO stages, which read only the final databases. Sign-off comes first among
# the checks, since the timing statement reads its report.
echo "=== signoff-run (beside the ECO stages)"
start=$(date +%s)
make --no-print-directory signoff-run > build/signoff-run.log 2>&1 &
base_signoff=$!
eco_built=1
eco2_built=1
if ! make --no-print-directory eco1-gds eco1-views; then
    echo "ECO 1 stopped before its GDS and views"
    eco_built=0
    eco2_built=0
elif ! make --no-print-directory eco2-gds eco2-views; then
    echo "ECO 2 stopped before its GDS and views"
    eco2_built=0
fi
if wait $base_signoff; then
    passed=$((passed + 1))
    tail -3 build/signoff-run.log
    echo "=== signoff-run passed in $(( $(date +%s) - start )) s"
else
    failed=$((failed + 1))
    tail -40 build/signoff-run.log
    echo "=== signoff-run FAILED in $(( $(date +%s) - start )) s"
fi

run_checks \
    "scan-shift SCAN_DB=$final" \
    "clock-report CLOCK_DB=$final" \
    "trunk-layers" \
    "route-opens OPENS_DB=$final" \
    "four-state" \
    "utilization" \
    "timing-statement" \
    "check-views"

# ECO 1: its sign-off and the own checks on its database and views
eco=build/eco1/7_final.odb
if [ "$eco_built" -eq 1 ]; then
    run_checks \
        "eco1-signoff-run" \
        "scan-shift SCAN_DB=$eco SCAN_CHAINS=build/eco1/scan_chains.json SCAN_OUT=build/eco1/scan_shift" \
        "clock-report CLOCK_DB=$eco CLOCK_OUT=build/eco1" \
        "trunk-layers ROUTED=$eco" \
        "route-opens OPENS_DB=$eco OPENS_REPORT=build/eco1/checks/route_opens.txt" \
        "four-state FOUR_STATE_DESIGN=eco/design.json FOUR_STATE_OUT=build/eco1/checks/four_state" \
        "timing-statement SIGNOFF_REPORT=build/signoff/magpie_l2_eco1/report.json" \
        "check-views VIEWS_DB=$eco VIEWS_OUT=build/eco1/views"
else
    failed=$((failed + 1))
fi

# ECO 2: its sign-off and the own checks on its database and views
eco=build/eco2/7_final.odb
if [ "$eco2_built" -eq 1 ]; then
    run_checks \
        "eco2-signoff-run" \
        "scan-shift SCAN_DB=$eco SCAN_CHAINS=build/eco2/scan_chains.json SCAN_OUT=build/eco2/scan_shift" \
        "clock-report CLOCK_DB=$eco CLOCK_OUT=build/eco2" \
        "trunk-layers ROUTED=$eco" \
        "route-opens OPENS_DB=$eco OPENS_REPORT=build/eco2/checks/route_opens.txt" \
        "four-state FOUR_STATE_DESIGN=eco/eco2/design.json FOUR_STATE_OUT=build/eco2/checks/four_state" \
        "timing-statement SIGNOFF_REPORT=build/signoff/magpie_l2_eco2/report.json" \
        "check-views VIEWS_DB=$eco VIEWS_OUT=build/eco2/views"
else
    failed=$((failed + 1))
fi
# A sign-off run that ends OPEN exits 0 like a pass, but only SIGNOFF PASS is signed off.
open=0
for log in build/signoff/magpie_l2.log build/signoff/magpie_l2_eco1.log build/signoff/magpie_l2_eco2.log; do
    verdict=$(grep -E '^SIGNOFF ' "$log" 2>/dev/null | tail -1)
    echo "$log: ${verdict:-no verdict}"
    case "$verdict" in
        "SIGNOFF PASS"*) ;;
        *) open=$((open + 1)) ;;
    esac
done
echo "$passed passed, $failed failed, $open sign-off runs short of SIGNOFF PASS"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
