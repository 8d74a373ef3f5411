#!/bin/bash
# ECO rounds on the routed database: extract each corner, repair what misses, route the touched nets again (every
# net with ECO_REROUTE=all, flow/eco.tcl), until a round's own extraction shows no miss or the rounds run out. The
# last database becomes 6_eco.odb in either case, and sign-off judges it. One round runs by default (ECO_ROUNDS sets
# the count).
set -euo pipefail

rounds=${ECO_ROUNDS:-1}
openroad="openroad -no_init -exit"
script=$(dirname "$0")/eco.tcl
input=$OUT/6_route.odb
log=$OUT/logs

extract() {
    local pids=() corner
    for corner in $FLOW_CORNERS; do
        ECO_STEP=extract ECO_CORNER=$corner ECO_IN=$1 $openroad $script \
            > $log/$(basename ${1%.odb})_extract_$corner.log 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait $pid || { echo "extraction of $1 failed, see $log"; exit 1; }
    done
}

# The trunk-layers script (scripts/trunk_layers.py): exit 1 lists failures, which the round's log shows; exit 2
# means that the script could not run.
trunk_layers() {
    local status=0
    openroad -no_init -exit -python scripts/trunk_layers.py $1 scripts/trunk_layers.json > $2 2>&1 || status=$?
    echo "trunk layers on $(basename $1): $(tail -1 $2)"
    if [ $status -gt 1 ]; then
        echo "the trunk-layers script could not run on $1, see $2"
        exit 1
    fi
}

checked=1
for round in $(seq 1 $rounds); do
    output=$OUT/6_eco_$round.odb
    rm -f $output
    extract $input
    # A later round that fails leaves the last good database in place. In a trial, the second round's detailed
    # route stopped with DRT-0206 on clock nets whose pins its guides did not reach.
    if ! ECO_IN=$input ECO_OUT=$output $openroad $script > $log/6_eco_$round.log 2>&1; then
        tail -20 $log/6_eco_$round.log
        if [ $round -eq 1 ]; then
            echo "ECO round 1 failed, see $log/6_eco_1.log"
            exit 1
        fi
        grep -E "^6_(route|eco_[0-9]+)\.odb: setup" $log/6_eco_$round.log || true
        echo "ECO round $round failed, see $log/6_eco_$round.log; $(basename $input) goes on"
        rm -f $output
        checked=1
        break
    fi
    grep -E "^6_(route|eco_[0-9]+)\.odb: setup" $log/6_eco_$round.log
    # The router can leave a net in pieces without a violation, so every round's database is checked for opens.
    if [ -f $output ] && ! OPENS_DB=$output OPENS_REPORT=$log/6_eco_${round}_opens.txt \
            openroad -no_init -exit -python scripts/route_opens.py > $log/6_eco_${round}_opens.log 2>&1; then
        tail -5 $log/6_eco_${round}_opens.log
        echo "ECO round $round left open nets or could not be checked, see $log/6_eco_${round}_opens.txt"
        exit 1
    fi
    # The trunk-layers script on every round's database; a report that cannot be made stops the stage.
    if [ -f $output ]; then
        trunk_layers $output $log/6_eco_${round}_trunk_layers.txt
    fi
    if [ ! -f $output ]; then
        echo "round $round: no miss, $(basename $input) is final"
        break
    fi
    input=$output
    checked=0
done

if [ $checked -eq 0 ]; then
    extract $input
    ECO_STEP=figures ECO_IN=$input ECO_OUT=none $openroad $script > $log/6_eco_check.log 2>&1 || {
        tail -40 $log/6_eco_check.log; echo "the figures of $(basename $input) failed"; exit 1; }
    grep -E "setup WNS" $log/6_eco_check.log
    echo "no more ECO rounds; $(basename $input) goes on as it is"
fi
cp $input $OUT/6_eco.odb.partial
mv $OUT/6_eco.odb.partial $OUT/6_eco.odb
