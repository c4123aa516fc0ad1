#!/usr/bin/env bash
# ============================================================================
# check_layout_log.sh: fails a layout log with unmatched names or grid repairs
# ============================================================================
# tools/check_layout_log.sh LOG

set -euo pipefail

log=$1
if [ ! -s "$log" ]; then
    echo "check_layout_log: $log is missing or empty" >&2
    exit 1
fi
failed=0

# find_lines PATTERN: the log's lines that match, and a failure where grep
# cannot read the log
find_lines() {
    local status=0
    grep -E "$1" "$log" || status=$?
    if [ "$status" -gt 1 ]; then
        echo "check_layout_log: cannot read $log" >&2
        exit 1
    fi
}

# laypnr reports an SDC or query name that matches nothing as a warning
unmatched=$(find_lines '^\[WARNING STA-[0-9]+\] .* not found\.')
if [ -n "$unmatched" ]; then
    echo "check_layout_log: names that match nothing in $log:" >&2
    head -5 <<< "$unmatched" >&2
    failed=1
fi

# pdngen joins a part of the grid that is cut off from its net by lengthening
# straps, and says so only as information (PDN-0251, PDN-0255). The grid then
# differs from the script, and the joined part can hang on one via stack.
islands=$(find_lines '^\[(INFO|WARNING|ERROR) (PDN|PSM)-[0-9]+\] .*(cut off|Cut off|join parts of the grid|[Ff]loating shape|Unconnected (shape|instance))')
if [ -n "$islands" ]; then
    echo "check_layout_log: power grid parts cut off or joined by the tool in $log:" >&2
    grep -v 'PSM-0038' <<< "$islands" | head -8 | cut -c1-200 >&2
    failed=1
fi

exit "$failed"
