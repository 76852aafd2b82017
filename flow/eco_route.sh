#!/bin/sh
# Routing of an ECO round, tried again while detailed routing stops on pins without an access point (DRT-1231)
# Arguments: results folder, the round's stage, 1 for the last round, openroad command.
# The pins that stopped earlier attempts on the same repaired database stay listed in STAGE_pins.txt, which the
# repair stage empties.
set -u
results=$1
stage=$2
final=$3
openroad=$4
export ECO_STAGE=$stage ECO_FINAL=$final
attempts=4
attempt=1
record=$results/reports/${stage}_route_attempts.txt
mkdir -p "$results/reports"
: > "$record"
while [ $attempt -le $attempts ]; do
    log=$results/logs/${stage}_route_$attempt.log
    start=$(date +%s)
    # The session's output goes to the log directly, since the tool's own log is written in blocks and a
    # stopped session can leave its last lines out
    if $openroad flow/eco_route.tcl > "$log" 2>&1; then
        tail -n 40 "$log"
        if [ -f "$results/$stage.unchanged" ]; then
            echo "$stage attempt $attempt: unchanged, no routing" >> "$record"
        else
            echo "$stage attempt $attempt: routed in $(( ($(date +%s) - start) / 60 )) min" >> "$record"
        fi
        exit 0
    fi
    tail -n 20 "$log"
    pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ]; then
        echo "$stage attempt $attempt: failed without DRT-1231 after $(( ($(date +%s) - start) / 60 )) min" >> "$record"
        echo "eco_route: attempt $attempt failed without DRT-1231, see $log"
        exit 1
    fi
    echo "$pins" >> "$results/${stage}_pins.txt"
    echo "$stage attempt $attempt: DRT-1231 on $pins after $(( ($(date +%s) - start) / 60 )) min, retried" >> "$record"
    echo "eco_route: attempt $attempt stopped on pins without access: $pins"
    attempt=$((attempt + 1))
done
echo "eco_route: still stopped after $attempts attempts"
exit 1
