#!/bin/bash
# Runs each landing check in turn, keeps going past a failure, and ends with
# the count of passed and failed checks.
set -uo pipefail
mkdir -p build/logs
passed=0
failed=0
failed_names=()
for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    log=build/logs/ci_$name.log
    start=$(date +%s)
    echo "== $name: $command"
    if bash -c "$command" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - start )) s)"
        tail -3 "$log"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "FAIL $name ($(( $(date +%s) - start )) s)"
        tail -40 "$log"
    fi
done
[ $failed -eq 0 ] || echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
