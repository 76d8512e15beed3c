#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_steps.sh    Run make targets in turn and count the results
# ---------------------------------------------------------------------------

# Every step runs even after a failure, so that one landing shows all
# that is broken. The closing line gives the counts.

set -u

passed=0
failed=0
failures=()

for step in "$@"; do
    echo "=== ${step}"
    start=$(date +%s)
    if make --no-print-directory ${step}; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("${step}")
    fi
    echo "=== ${result} ${step} ($(( $(date +%s) - start )) s)"
done

for step in "${failures[@]}"; do
    echo "FAIL ${step}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
