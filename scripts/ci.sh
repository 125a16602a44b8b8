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
# A clean build takes about 7 GB; a full disk would fail every later step with copy errors, so stop first.
min_free_gb=${CI_MIN_FREE_GB:-15}
free_gb=$(df -Pk build/. | awk 'NR == 2 { print int($4 / 1048576) }')
case $free_gb in
    ''|*[!0-9]*) echo "ci: cannot read the free space of build/"; exit 1 ;;
esac
if [ "$free_gb" -lt "$min_free_gb" ]; then
    echo "ci: $free_gb GB free under build/, $min_free_gb GB needed"
    exit 1
fi
echo "ci: $free_gb GB free under build/"
step function signoff run signoff/nts.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j "$jobs" --out build/signoff/ci-function
step place make place THREADS="$jobs"
step early signoff run signoff/nts.toml --early build/nts/2_place.def -j "$jobs" --out build/signoff/ci-early
step floorplan make check-floorplan THREADS="$jobs"
step route make finish THREADS="$jobs"
step route-check python3 scripts/check_route.py build/nts/reports
step equivalence make eq THREADS="$jobs"

# Release 3.0: its flow through routing, function checks, equivalence and own benches. Release 2.0's
# flow and the ECO stages of releases 1.1 and 1.2 are left to make layout-md5; their mutants stay.
step speed-grade make speed-grade THREADS="$jobs"
step speed-grade-route-check python3 scripts/check_route.py build/speed_grade/nts/reports nts_speed_grade
step speed-grade-function signoff run signoff/nts_speed_grade.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
    -j "$jobs" --out build/signoff/ci-speed-grade-function
step speed-grade-equivalence make eq THREADS="$jobs" EQ_NETLIST=build/speed_grade/nts/6_final.v \
    EQ_RTL_DIR=build/speed_grade/src/rtl EQ_SYNTH_DIR=build/speed_grade/synth
step speed-grade-empty-queue make speed-grade-empty-queue THREADS="$jobs"
step speed-grade-benches make speed-grade-benches THREADS="$jobs"
step eco-mutants make eco-mutants THREADS="$jobs"
step revision-mutants make revision-mutants THREADS="$jobs"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed steps: ${failures[*]}"; exit 1; }
