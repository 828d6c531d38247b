#!/usr/bin/env bash
# usage: tools/check_log.sh LOG...
# Fails on an error, a constraint that names nothing or a constraint that was dropped.
set -euo pipefail
status=0
for log in "$@"; do
    [ -s "$log" ] || { echo "$log: missing or empty"; status=1; continue; }
    if grep -E '^\[ERROR|^Error|\[SDC-002\]|\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log"; then
        echo "$log: errors or constraints that match nothing"
        status=1
    fi
done
exit $status
