#!/usr/bin/env bash
# Check runner
# Runs each named command in turn, keeps its log under build/ci/, and ends
# with the plain summary line. Exits non-zero when any check fails.
set -uo pipefail

log_dir=build/ci/logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

while [ "$#" -gt 0 ]; do
    name=$1
    command=$2
    shift 2
    echo "check $name: $command"
    start=$(date +%s)
    if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "check $name: PASS ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "check $name: FAIL ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
    fi
done

[ "${#failures[@]}" -gt 0 ] && echo "failed checks: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
