#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh: runs make targets as CI steps and counts them
# ============================================================================
# scripts/ci_steps.sh TARGET...

set -uo pipefail

if [ $# -eq 0 ]; then
    echo "ci_steps.sh: no targets given" >&2
    exit 2
fi

logs=${CI_LOGS:-build/ci/logs}
mkdir -p "$logs"
passed=0
failed=0
started=$(date +%s)

for target in "$@"; do
    step_start=$(date +%s)
    echo "ci: running $target"
    if make --no-print-directory "$target" >"$logs/$target.log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        tail -n 40 "$logs/$target.log" | sed "s/^/    /"
    fi
    echo "ci: $status $target ($(( $(date +%s) - step_start )) s, log $logs/$target.log)"
done

echo "ci: all steps took $(( $(date +%s) - started )) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
