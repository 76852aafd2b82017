#!/usr/bin/env bash
# Runs groups of make targets side by side and prints the tally
#
# scripts/ci_steps.sh THREADS GROUP...
#
# Each GROUP is a quoted list of targets, run in order with NUM_THREADS=THREADS; the groups run at the same time.
# Within a group, a failure stops the later steps, except after the test steps (bench, test-memories,
# test-crossings), whose failure leaves the rest of their group to run. Each group's lines are printed when all
# groups have ended, in the order given.
set -u
if [ "$#" -lt 2 ]; then
    echo "usage: scripts/ci_steps.sh THREADS GROUP..." >&2
    exit 2
fi
threads=$1
shift
case $threads in
    '' | *[!0-9]*) echo "ci_steps: THREADS must be a number, not '$threads'" >&2; exit 2 ;;
esac
logs=${CI_LOGS:-build/ci}
mkdir -p "$logs"

run_group() {
    local tally=$1
    shift
    local passed=0 failed=0 skipped=0 stop=0 step start
    for step in "$@"; do
        if [ "$stop" -eq 1 ]; then
            echo "SKIP $step"
            skipped=$((skipped + 1))
            continue
        fi
        start=$(date +%s)
        if make --no-print-directory NUM_THREADS="$threads" "$step" > "$logs/$step.log" 2>&1; then
            echo "PASS $step ($(( $(date +%s) - start )) s)"
            passed=$((passed + 1))
        else
            echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of $logs/$step.log:"
            tail -n 25 "$logs/$step.log" | sed 's/^/    /'
            failed=$((failed + 1))
            case $step in bench|test-memories|test-crossings) ;; *) stop=1 ;; esac
        fi
    done
    echo "$passed $failed $skipped" > "$tally"
}

index=0
pids=()
rm -f "$logs"/group_*.tally "$logs"/group_*.out
for group in "$@"; do
    # Word splitting of the group into its targets is intended
    # shellcheck disable=SC2086
    run_group "$logs/group_$index.tally" $group > "$logs/group_$index.out" 2>&1 &
    pids+=("$!")
    index=$((index + 1))
done

passed=0
failed=0
skipped=0
for ((i = 0; i < index; i++)); do
    wait "${pids[$i]}"
    cat "$logs/group_$i.out"
    # A group that ended without its tally counts as a failed step
    if read -r p f s < "$logs/group_$i.tally" 2> /dev/null; then
        passed=$((passed + p))
        failed=$((failed + f))
        skipped=$((skipped + s))
    else
        echo "FAIL group $i ended without a tally"
        failed=$((failed + 1))
    fi
    rm -f "$logs/group_$i.tally"
done
[ "$skipped" -gt 0 ] && echo "$skipped steps not run"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$skipped" -eq 0 ]
