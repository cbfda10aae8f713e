#!/bin/bash
# slots.sh NAME TAKE [GIVE_BACK_SECONDS] -- COMMAND: run COMMAND while holding TAKE memory slots
# of SIGNOFF_SLOTS, each a lock file under SIGNOFF_LOGS
set -u
name=$1
take=$2
shift 2
give_back=""
if [ "$1" != "--" ]; then
    give_back=$1
    shift
fi
[ "$1" = "--" ] || { echo "slots.sh: no -- before the command" >&2; exit 2; }
shift
command=$*
slots=${SIGNOFF_SLOTS:-4}
folder=${SIGNOFF_LOGS:-build/signoff_logs}
mkdir -p "$folder"

# a slot is held by a lock on descriptor 4 plus its number, which this shell keeps open
descriptor() {
    echo $(($1 + 4))
}
release() {
    for slot in "$@"; do
        eval "exec $(descriptor "$slot")>&-"
    done
}

# take slots one by one; with too few, give them all back at once and wait, so that two waiting
# runs never hold each other's
while :; do
    held=()
    for slot in $(seq "$slots"); do
        fd=$(descriptor "$slot")
        eval "exec $fd> \"$folder/slot$slot.lock\""
        if flock -n "$fd"; then
            held+=("$slot")
        else
            eval "exec $fd>&-"
        fi
        [ ${#held[@]} -eq "$take" ] && break
    done
    [ ${#held[@]} -eq "$take" ] && break
    release "${held[@]}"
    sleep $((10 + $$ % 20))
done
echo "$name: slots ${held[*]} taken at $(date +%H:%M)"

# the command must not inherit the locks, or a slot given back would stay taken
(
    for slot in $(seq "$slots"); do
        eval "exec $(descriptor "$slot")>&-"
    done
    exec bash -c "$command"
) &
run=$!

# every slot but the first goes back once the heavy part of the run is over
if [ -n "$give_back" ] && [ ${#held[@]} -gt 1 ]; then
    start=$(date +%s)
    while kill -0 "$run" 2> /dev/null; do
        if [ $(($(date +%s) - start)) -ge "$give_back" ]; then
            release "${held[@]:1}"
            echo "$name: slots ${held[*]:1} given back at $(date +%H:%M)"
            held=("${held[0]}")
            break
        fi
        sleep 20
    done
fi

wait "$run"
status=$?
release "${held[@]}"
exit $status
