#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_openroad.sh : one OpenROAD check, result lines only
# ----------------------------------------------------------------------------
set -uo pipefail

script=$1
log=$2
mkdir -p "$(dirname "$log")"

if ! command -v openroad >/dev/null; then
    echo "FAIL openroad          not on PATH"
    exit 1
fi

timeout 3600 openroad -no_init -no_splash -threads 2 -exit "$script" >"$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|     )' "$log"

# A check passes only when OpenROAD ends cleanly with results and no miss.
if [ $status -ne 0 ]; then
    if ! grep -q '^FAIL' "$log"; then
        echo "FAIL $(basename "$script" .tcl)  openroad exited with $status, see $log"
        tail -5 "$log"
    fi
    exit 1
fi
if ! grep -q '^PASS' "$log" || grep -q '^FAIL' "$log"; then
    echo "FAIL $(basename "$script" .tcl)  no clean result in $log"
    exit 1
fi
