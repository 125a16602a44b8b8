#!/usr/bin/env bash
# runs the landing checks in order and prints one result line per step
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

for tool in signoff make tclsh python3 verilator openroad; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

mkdir -p build
step function signoff run signoff/nts.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j "$jobs" --out build/signoff/ci-function
step place make place THREADS="$jobs"
step early signoff run signoff/nts.toml --early build/nts/2_place.def -j "$jobs" --out build/signoff/ci-early
step floorplan make check-floorplan THREADS="$jobs"
step route make finish THREADS="$jobs"
step route-check python3 scripts/check_route.py build/nts/reports
step equivalence make eq THREADS="$jobs"

# Release 2.0: its flow through routing, function checks, equivalence and empty queue bench.
# The ECO stages of releases 1.1 and 1.2 are left to make layout-md5; their mutants stay.
step low-power make low-power THREADS="$jobs"
step low-power-route-check python3 scripts/check_route.py build/low_power/nts/reports nts_low_power
step low-power-function signoff run signoff/nts_low_power.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
    -j "$jobs" --out build/signoff/ci-low-power-function
step low-power-equivalence make eq THREADS="$jobs" EQ_NETLIST=build/low_power/nts/6_final.v \
    EQ_RTL_DIR=build/low_power/src/rtl EQ_SYNTH_DIR=build/low_power/synth
step empty-queue make empty-queue THREADS="$jobs"
step empty-queue-mutant make empty-queue-mutant THREADS="$jobs"
step eco-mutants make eco-mutants THREADS="$jobs"
step revision-mutants make revision-mutants THREADS="$jobs"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed steps: ${failures[*]}"; exit 1; }
