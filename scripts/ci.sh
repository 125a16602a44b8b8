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
step eco make eco THREADS="$jobs"
step eco-route-check python3 scripts/check_route.py build/eco/id_register/nts/reports nts_id_register
step eco-function signoff run signoff/nts_id_register.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci-eco-function
step eco-mutants make eco-mutants THREADS="$jobs"
step eco-equivalence make eq THREADS="$jobs" EQ_NETLIST=build/eco/id_register/nts/6_final.v \
    EQ_RTL_DIR=build/eco/id_register/src/rtl EQ_SYNTH_DIR=build/eco/id_register/synth
step revision make revision THREADS="$jobs"
step revision-route-check python3 scripts/check_route.py build/eco/revision_1_2/nts/reports nts_revision_1_2
step revision-diff make revision-diff
step revision-function signoff run signoff/nts_revision_1_2.toml --only lock,design,bench -j "$jobs" --out build/signoff/ci-revision-function
step revision-mutants make revision-mutants THREADS="$jobs"
step revision-equivalence make eq THREADS="$jobs" EQ_NETLIST=build/eco/revision_1_2/nts/6_final.v \
    EQ_RTL_DIR=build/eco/revision_1_2/src/rtl EQ_SYNTH_DIR=build/eco/revision_1_2/synth

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed steps: ${failures[*]}"; exit 1; }
