#!/usr/bin/env bash
# Runs the project's test suite and ends with a "N passed, N failed" line.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/test
mkdir -p "$LOGS"
THREADS_FUNCTION=${THREADS_FUNCTION:-6}

passed=0
failed=0
failures=()

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (see $LOGS/$name.log)"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# A signoff run passes here only when it ends with a verdict line and exits 0.
signoff_step() {
    local log=$1
    shift
    signoff "$@" >"$log" 2>&1
    local status=$?
    tail -n 3 "$log"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" || status=1
    return $status
}

# MODEL
python3 -m unittest discover -s model >"$LOGS/model.log" 2>&1
record model $?

# HAND-OFF VIEW RULES
python3 -m unittest discover -s tests/views >"$LOGS/views.log" 2>&1
record views $?

# OWN SIMULATIONS
make check-latency >"$LOGS/latency.log" 2>&1
record latency $?
make four-state >"$LOGS/four_state.log" 2>&1
record four_state $?
make bench-reset-sweep >"$LOGS/reset_sweep.log" 2>&1
record reset_sweep $?

# RTL BENCH AND MUTANTS, BESIDE THE FLOW
signoff_step "$LOGS/function.log" run signoff/gherla_epq.toml --only lock,design,bench,coverage,mutants \
    --out build/test/function -j "$THREADS_FUNCTION" &
function_pid=$!

make ci-flow >"$LOGS/flow.log" 2>&1
record flow $?

if [ -f build/flow/4_gplace.odb ]; then
    signoff_step "$LOGS/early.log" run signoff/gherla_epq.toml --early build/flow/4_gplace.odb --out build/test/early
    record early $?
    make check-floorplan >"$LOGS/floorplan.log" 2>&1
    record floorplan $?
else
    record early 1
    record floorplan 1
fi

wait "$function_pid"
record function $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
