#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci build/signoff
passed=0
failed=0
failures=()

# Run one check and keep its log
check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

# Accept a sign-off run whose failures are all on the pending list
signoff_checked() {
    local out=$1
    shift
    signoff run "$@" --out "$out" > "$out.txt" 2>&1
    local status=$?
    cat "$out.txt"
    [ $status -eq 0 ] || return 1
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.txt"
}

# Specification and model
check lock signoff lock
check model python3 model/tsi_model.py --selftest --seed 1
check cases make cases-check

# Testbench, coverage and mutants at both levels, the RTL being frozen
check indexer-function signoff_checked build/signoff/ci_indexer signoff/indexer.toml --only lock,design,bench,coverage,mutants
check slice-function signoff_checked build/signoff/ci_slice signoff/slice.toml --only lock,design,bench,coverage,mutants

# Testbench of the ECO revision on the patched copies of the RTL and the testbench
check query-cycles-copy make query-cycles-copy
check query-cycles-function signoff_checked build/signoff/ci_query_cycles signoff/indexer_query_cycles.toml --only lock,design,bench

# Slice flow through global placement, then equivalence
check slice-place make slice-place
check slice-equiv make slice-equiv
check slice-floorplan-targets make slice-check

# Constraints of every level before routing
check slice-early signoff_checked build/signoff/ci_slice_early signoff/slice.toml --early build/slice/place.def
check indexer-synth make indexer-synth
check indexer-early signoff_checked build/signoff/ci_indexer_early signoff/indexer.toml --early build/indexer/synth.v

echo "ci: failed checks: ${failures[*]:-none}"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
