#!/bin/bash
# Touch-up rounds on the ECO stage's database: extract each corner, and where a miss is left, repair it and route
# only the touched nets again. Each round starts from the best database so far. A round that fails, leaves a net in
# pieces or reads worse setup than its input ends the rounds and leaves its input in place, so 6_touch.odb is never
# worse than 6_eco.odb. The rounds end as well once a round's extraction shows no miss, or after TOUCH_ROUNDS
# (three by default): each reroute lengthens some of the repaired nets, so a round keeps only part of its estimate.
set -euo pipefail

openroad="openroad -no_init -exit"
rounds=${TOUCH_ROUNDS:-3}
input=$OUT/6_eco.odb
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

setup_of() {
    sed -n 's/^.*\.odb: setup WNS \([-0-9.]*\) ns.*/\1/p' $1 | head -1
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

rm -f $OUT/6_touch_*.odb
extract $input
final=$input
for round in $(seq 1 $rounds); do
    output=$OUT/6_touch_$round.odb
    name=6_touch_$round
    if ! ECO_IN=$final ECO_OUT=$output $openroad flow/touch.tcl > $log/$name.log 2>&1; then
        tail -20 $log/$name.log
        echo "touch-up round $round failed, see $log/$name.log; $(basename $final) goes on"
        break
    elif [ ! -f $output ]; then
        grep -E "\.odb: setup" $log/$name.log
        echo "no miss on $(basename $final), nothing repaired in round $round"
        break
    elif ! OPENS_DB=$output OPENS_REPORT=$log/${name}_opens.txt \
            openroad -no_init -exit -python scripts/route_opens.py > $log/${name}_opens.log 2>&1; then
        tail -5 $log/${name}_opens.log
        echo "touch-up round $round left open nets or could not be checked; $(basename $final) goes on"
        break
    fi
    trunk_layers $output $log/${name}_trunk_layers.txt
    extract $output
    ECO_STEP=figures ECO_IN=$output ECO_OUT=none $openroad flow/eco.tcl > $log/${name}_check.log 2>&1 || {
        tail -40 $log/${name}_check.log; echo "the figures of $(basename $output) failed"; exit 1; }
    before=$(setup_of $log/$name.log)
    after=$(setup_of $log/${name}_check.log)
    grep -E "\.odb: setup" $log/$name.log $log/${name}_check.log
    if [ -z "$before" ] || [ -z "$after" ]; then
        echo "no setup figure read from the touch-up logs of round $round"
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
echo "$(basename $final) becomes 6_touch.odb"
cp $final $OUT/6_touch.odb.partial
mv $OUT/6_touch.odb.partial $OUT/6_touch.odb
