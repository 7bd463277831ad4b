#!/usr/bin/env bash
# Every landing: model, testbench and mutants, the flow through global
# placement with its checks, equivalence, early sign-off and the layout check,
# for release 1.0's six lanes and for the eight-lane derivative.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Sign-off verdicts: PARTIAL and OPEN are the passing ones here
signoff_step() {
    local out=$1
    shift
    signoff run signoff/tfe.toml --out "$out" -j "$threads" "$@" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -1 "$out.log" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

mkdir -p build/signoff

# model
step "model tests" make -C model test
step "model tests fail on planted faults" make -C model test-faults
step "committed cases match the generator" make -C model check-cases
step "adder proofs" make adder-proof
step "adder proofs fail on a broken adder" make adder-proof-fails

# RTL, testbench and mutants
step "sign-off lock, design, bench, coverage, mutants" \
    signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants
step "directed tests at both lane counts" make directed-bench

# layout through global placement
step "flow through global placement with its checks" make ci-flow THREADS="$threads"
step "layout check fails on broken layouts" make layout-check-fails THREADS="$threads"
step "equivalence of the placed netlist with the RTL" make equivalence THREADS="$threads"
step "early sign-off on the placed layout" \
    signoff_step build/signoff/ci_early --early "$(make -s --no-print-directory placed-def)"

# eight-lane derivative: bench on its own cases, layout through global placement
step "lanes 8: sign-off lock, design, bench" \
    signoff_step build/signoff/ci_function_lanes8 -D lanes=8 --only lock,design,bench
step "lanes 8: flow through global placement with its checks" make ci-flow LANES=8 THREADS="$threads"
step "lanes 8: equivalence of the placed netlist with the RTL" make equivalence LANES=8 THREADS="$threads"
step "lanes 8: early sign-off on the placed layout" \
    signoff_step build/signoff/ci_early_lanes8 -D lanes=8 \
    --early "$(make -s --no-print-directory placed-def LANES=8)"

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
