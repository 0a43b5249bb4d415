#!/usr/bin/env bash
# Landing checks: model tests, sign-off of the sources and the bench, and the flow through global placement.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED"
    fi
    tail -n 25 "$LOGS/$name.log"
}

# The sign-off of the sources and bench runs beside the flow, each on four threads.
signoff_run() {
    signoff run signoff/windowpane_ra.toml -j "$THREADS" --only lock,design,bench,coverage,mutants --out build/signoff/ci
}
signoff_run > "$LOGS/signoff.log" 2>&1 &
signoff_pid=$!

step model python3 -m pytest -q tests/test_model.py
step latency make ingress-latency THREADS="$THREADS"
step latency-bad make ingress-latency-bad THREADS="$THREADS"
step flow make ci-flow THREADS="$THREADS"
step floorplan-bad make check-floorplan-bad THREADS="$THREADS"
step spi-inputs make spi-inputs THREADS="$THREADS"
step spi-inputs-bad make spi-inputs-bad THREADS="$THREADS"
step topmetal2-bad make topmetal2-rule-bad

echo "=== signoff: --only lock,design,bench,coverage,mutants"
if wait "$signoff_pid"; then
    passed=$((passed + 1))
    echo "--- signoff passed"
else
    failed=$((failed + 1))
    failures+=("signoff")
    echo "--- signoff FAILED"
fi
tail -n 40 "$LOGS/signoff.log"

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
