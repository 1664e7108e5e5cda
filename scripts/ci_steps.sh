#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and ends with a count
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ok   $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (last lines of $out/$name.log)"
        tail -25 "$out/$name.log"
    fi
    grep -E '^SIGNOFF|^(PASS|FAIL|OPEN)  ' "$out/$name.log" | tail -40 || true
}

# Function: lock, design, bench, coverage and mutants at both levels
step signoff_pe_function signoff run signoff/pe.toml --only lock,design,bench,coverage,mutants --out "$out/pe_function"
step signoff_strip_function signoff run signoff/strip.toml --only lock,design,bench,coverage,mutants --out "$out/strip_function"

# PE flow through placement, with the flow's own checks
step pe_flow make pe pe-views NUM_CORES=8
step pe_early signoff run signoff/pe.toml --early build/pe/place.odb --out "$out/pe_early"

# Strip constraints on its synthesized netlist
step strip_synth make strip-synth
step strip_early signoff run signoff/strip.toml --early build/strip/synth.v --out "$out/strip_early"

# Floorplan and scan targets of the placed PE, and the check's own bad case
step check_floorplan make check-floorplan-pe
step check_floorplan_selftest make check-floorplan-selftest
step flow_selftest make flow-selftest

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
