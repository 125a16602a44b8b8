#!/usr/bin/env bash
set -euo pipefail

root=$(pwd -P)
layout=$PNR_DIR
netlist=${EQ_NETLIST:-}
wall=${EQ_WALL_S:-600}
rtl_dir=${EQ_RTL_DIR:-$root/rtl}
synth_dir=${EQ_SYNTH_DIR:-$SYNTH_DIR}

fail() {
    echo "eq: FAIL  $*"
    exit 1
}

# a final netlist older than the placement is from an earlier layout, so the placement is proved instead
if [ -z "$netlist" ]; then
    if [ -f "$layout/6_final.v" ] && ! [ "$layout/6_final.v" -ot "$layout/2_place.odb" ]; then
        netlist=$layout/6_final.v
    elif [ -f "$layout/2_place.odb" ]; then
        netlist=$layout/2_place.odb
    else
        fail "neither $layout/6_final.v nor $layout/2_place.odb exists"
    fi
fi
[ -f "$netlist" ] || fail "$netlist is missing"
[ -f "$synth_dir/stages/hints.lec" ] || fail "$synth_dir/stages is missing, run the synthesis first"
libraries=$(sed -n 's/^export SLOW_LIB_FILES = //p' "$PLATFORM_DIR/platform.mk" 2>/dev/null || true)
[ -n "$libraries" ] || fail "no SLOW_LIB_FILES in $PLATFORM_DIR/platform.mk"

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$BUILD/eq"
work=$(cd "$BUILD/eq" && pwd -P)
inputs=$work/inputs
rm -rf "$inputs" "$work"/*.log "$work"/*.out "$work/report.json" "$work/job.yaml"
mkdir "$inputs"

# copies, since the layout may be rewritten meanwhile
case $netlist in
    *.odb)
        cp "$netlist" "$inputs/layout.odb"
        printf 'read_db %s\nwrite_verilog %s\n' "$inputs/layout.odb" "$inputs/netlist.v" > "$work/write_netlist.tcl"
        $PNR "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "no Verilog from $netlist, see $work/write_netlist.log"
        rm "$inputs/layout.odb"
        ;;
    *)
        cp "$netlist" "$inputs/netlist.v"
        ;;
esac
cp -r "$synth_dir/stages" "$inputs/stages"

# scan outputs off both sides
python3 "$root/tools/remove_port.py" "$inputs/netlist.v" "$inputs/candidate.v" scan_out \
    || fail "scan_out not removed from $netlist"

library_flags=()
for library in $libraries; do
    library_flags+=(--lib "$library")
done
gatesyn ref --top nts -G TSI_DEPTH="$TSI_DEPTH" "${library_flags[@]}" --remove-port scan_out \
    --findings "$inputs/ref.findings" -o "$inputs/ref.v" "$rtl_dir"/*.sv > "$work/ref.log" 2>&1 \
    || fail "no reference from the RTL, see $work/ref.log"

# job
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/candidate.v', 'inputs/ref.v.boxes']
verilog_design1_top: nts
verilog_design2_top: nts
liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: $wall
report_json: report.json
log_file: eq.log
EOF

# proof
# the outer limit only catches a hang, because the wall budget ends the search first with exit 2
cd "$work"
start=$SECONDS
status=0
timeout $((wall + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$((SECONDS - start))
verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' eqcheck.out | tail -n 1)

if [ "$status" -eq 0 ] && [ "$verdict" = EQUIVALENT ]; then
    echo "eq: pass  $netlist equals the RTL ($seconds s)"
    exit 0
fi
case $status in
    0) reason="exit 0 without a verdict of EQUIVALENT" ;;
    1) reason="not equal to the RTL" ;;
    2) reason="no answer within the budget" ;;
    3) reason="netlist refused" ;;
    4) reason="job, library or reference refused" ;;
    124) reason="stopped after $((wall + 120)) s" ;;
    *) reason="checker did not run" ;;
esac
tail -n 5 eqcheck.out | cut -c1-400
fail "$netlist $reason (exit $status, $seconds s), see $work/eq.log"
