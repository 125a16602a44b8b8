#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
logs=${1:-$here/logs}
mkdir -p "$logs"
export PLATFORM_DIR=${PLATFORM_DIR:?PLATFORM_DIR names the derived platform}
export CAPTURE_TEST_MODE_TCL=${CAPTURE_TEST_MODE_TCL:-$here/../../../scripts/capture_test_mode.tcl}

run() {
  name=$1
  shift
  env "$@" timeout 300 openroad -no_init -no_splash -exit -threads 1 "$here/time_case.tcl" > "$logs/openroad_$name.log" 2>&1
  echo "exit $?" >> "$logs/openroad_$name.log"
  env "$@" timeout 300 sta -no_init -no_splash -exit "$here/time_case.tcl" > "$logs/sta_$name.log" 2>&1
  echo "exit $?" >> "$logs/sta_$name.log"
}

# modes as given
run capture CASE_MODE=capture
run func CASE_MODE=func
run enable CASE_MODE=enable
run free CASE_MODE=free

# capture with test_mode held at its loads
run capture_fixed CASE_MODE=capture CASE_FIX=1
run capture_miss CASE_MODE=capture CASE_PERIOD=80
run capture_fixed_miss CASE_MODE=capture CASE_FIX=1 CASE_PERIOD=80
run free_miss CASE_MODE=free CASE_PERIOD=80

# enable held at 1 must stop the change
run enable_fixed CASE_MODE=enable CASE_FIX=1
