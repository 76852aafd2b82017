#!/usr/bin/env bash
# Runs the named make targets in order and prints the tally; after a failure the later steps are not run
set -u
passed=0
failed=0
skipped=0
logs=${CI_LOGS:-build/ci}
mkdir -p "$logs"
stop=0
for step in "$@"; do
    if [ "$stop" -eq 1 ]; then
        echo "SKIP $step"
        skipped=$((skipped + 1))
        continue
    fi
    start=$(date +%s)
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
        echo "PASS $step ($(( $(date +%s) - start )) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of $logs/$step.log:"
        tail -n 25 "$logs/$step.log" | sed 's/^/    /'
        failed=$((failed + 1))
        case $step in bench|test-memories|test-crossings) ;; *) stop=1 ;; esac
    fi
done
[ "$skipped" -gt 0 ] && echo "$skipped steps not run"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$skipped" -eq 0 ]
