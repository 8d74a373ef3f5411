#!/bin/bash
# ECO 1 timing rounds on the routed patch: extract each corner in a session of its own (flow/eco.tcl), repair what
# misses (flow/eco1_repair.tcl) and route the touched nets again (flow/eco1_route.tcl). Each round starts from the
# best database so far, and a round that fails, leaves a net in pieces or reads worse setup ends the rounds. The
# start database's fill then comes back around the new cells (flow/eco1_fill.tcl), in 6_touch.odb.
set -euo pipefail

openroad="openroad -no_init -exit"
rounds=${ECO1_ROUNDS:-3}
input=$OUT/6_route.odb
log=$OUT/logs

extract() {
    local pids=() corner
    for corner in $FLOW_CORNERS; do
        ECO_STEP=extract ECO_CORNER=$corner ECO_IN=$1 $openroad flow/eco.tcl \
            > $log/$(basename ${1%.odb})_extract_$corner.log 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait $pid || { echo "extraction of $1 failed, see $log"; exit 1; }
    done
}

figures() {
    ECO_STEP=figures ECO_IN=$1 ECO_OUT=none $openroad flow/eco.tcl > $2 2>&1 || {
        tail -40 $2; echo "the figures of $(basename $1) failed"; exit 1; }
    grep -E "\.odb: setup" $2
}

setup_of() {
    sed -n 's/^.*\.odb: setup WNS \([-0-9.]*\) ns.*/\1/p' $1 | head -1
}

# scripts/trunk_layers.py: exit 1 lists failures, which the log shows; exit 2 means that it could not run.
trunk_layers() {
    local status=0
    $openroad -python scripts/trunk_layers.py $1 scripts/trunk_layers.json > $2 2>&1 || status=$?
    echo "trunk layers on $(basename $1): $(tail -1 $2)"
    if [ $status -gt 1 ]; then
        echo "the trunk-layers script could not run on $1, see $2"
        exit 1
    fi
}

rm -f $OUT/6_repair_*.odb $OUT/6_touch_*.odb $OUT/6_touch.odb
extract $input
figures $input $log/6_route_check.log
final=$input
for round in $(seq 1 $rounds); do
    repaired=$OUT/6_repair_$round.odb
    output=$OUT/6_touch_$round.odb
    name=6_touch_$round
    if ! ECO1_IN=$final ECO1_OUT=$repaired $openroad flow/eco1_repair.tcl > $log/6_repair_$round.log 2>&1; then
        tail -20 $log/6_repair_$round.log
        # The routed patch has not been timed against anything but this repair, so the first round must not fail.
        if [ $round -eq 1 ]; then
            echo "repair of round 1 failed, see $log/6_repair_1.log"
            exit 1
        fi
        echo "repair of round $round failed, see $log/6_repair_$round.log; $(basename $final) goes on"
        break
    elif [ ! -f $repaired ]; then
        grep -E "\.odb: setup" $log/6_repair_$round.log
        echo "no miss on $(basename $final), nothing repaired in round $round"
        break
    fi
    grep -E "^(ECO|after|start cell|stale nets)" $log/6_repair_$round.log || true
    if ! ECO1_IN=$repaired ECO1_OUT=$output $openroad flow/eco1_route.tcl > $log/$name.log 2>&1; then
        tail -20 $log/$name.log
        echo "the route of round $round failed, see $log/$name.log; $(basename $final) goes on"
        break
    elif ! OPENS_DB=$output OPENS_REPORT=$log/${name}_opens.txt \
            $openroad -python scripts/route_opens.py > $log/${name}_opens.log 2>&1; then
        tail -5 $log/${name}_opens.log
        echo "round $round left open nets or could not be checked; $(basename $final) goes on"
        break
    fi
    trunk_layers $output $log/${name}_trunk_layers.txt
    extract $output
    figures $output $log/${name}_check.log
    before=$(setup_of $log/6_repair_$round.log)
    after=$(setup_of $log/${name}_check.log)
    if [ -z "$before" ] || [ -z "$after" ]; then
        echo "no setup figure read from the logs of round $round"
        exit 1
    fi
    if ! awk -v before=$before -v after=$after 'BEGIN { exit !(after >= before) }'; then
        echo "setup went from $before to $after ns in round $round; $(basename $final) goes on"
        break
    fi
    final=$output
    if grep -q "no miss on" $log/${name}_check.log; then
        echo "no miss on $(basename $output) after round $round"
        break
    fi
done

echo "$(basename $final) takes back its fill as 6_touch.odb"
ECO1_IN=$final ECO1_OUT=$OUT/6_touch.odb $openroad flow/eco1_fill.tcl > $log/6_fill.log 2>&1 || {
    tail -20 $log/6_fill.log; echo "the fill of $(basename $final) failed"; exit 1; }
grep -E "^fill restored" $log/6_fill.log
