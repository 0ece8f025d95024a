#!/usr/bin/env bash
# Landing checks, each run to the end so that one report lists every failure.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "$log_dir/$name.log"
    fi
}

# A signoff run passes only with a verdict line that it printed itself.
signoff_step() {
    local log="$1"
    shift
    signoff "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)( |$)'
}

# FUNCTION
step vectors make vectors-check
step signoff_function signoff_step "$log_dir/function.txt" run signoff/ste.toml --only lock,design,bench,coverage,mutants

# FLOW TO GLOBAL PLACEMENT
step flow make ci-flow THREADS="$threads"
step floorplan_targets make check-floorplan
step floorplan_check_fails make check-floorplan-bad

# EARLY SIGN-OFF ON THE PLACED DATABASE
step signoff_early signoff_step "$log_dir/early.txt" run signoff/ste.toml --early build/ste/3_place.odb

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
