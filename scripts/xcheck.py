#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ModelError, write_cell_models


def run(name, simulator, sources, include, work, seed, timeout):
    files = work / f"{name}.f"
    files.write_text(f"+incdir+{Path(include).resolve()}\n"
                     + "\n".join(str(Path(f).resolve()) for f in sources) + "\n")
    log = work / f"{name}.log"
    command = shlex.split(simulator) + ["xcheck_tb", "-f", str(files), f"+seed={seed}"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{name}: still running after {timeout} s (see {log})"

    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("XCHECK ") and not line.startswith(("XCHECK PASS", "XCHECK FAIL")):
            print(f"{name}: {line[7:]}")
    verdicts = re.findall(r"^XCHECK (PASS|FAIL)$", text, re.M)
    if status != 0:
        return f"{name}: simulator exit status {status} (see {log})"
    if verdicts != ["PASS"]:
        return f"{name}: no pass verdict (see {log})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--kit-verilog")
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--clock-gate", required=True, help="model of the clock gate cell for the RTL")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-simulator", required=True)
    parser.add_argument("--gate-simulator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [*args.rtl, *args.memories, args.clock_gate, args.testbench]
    if args.netlist:
        inputs.append(args.netlist)
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"XCHECK FAIL: missing {' '.join(missing)}")
        sys.exit(1)

    failures = []
    failure = run("rtl", args.rtl_simulator, [*args.rtl, *args.memories, args.clock_gate, args.testbench],
                  args.include, work, args.seed, args.timeout)
    if failure:
        failures.append(failure)
    runs = "RTL"

    if args.netlist:
        if not args.kit_verilog or not args.gate_simulator:
            print("XCHECK FAIL: a netlist run needs --kit-verilog and --gate-simulator")
            sys.exit(1)
        cells = work / "cells.v"
        try:
            write_cell_models(args.netlist, args.kit_verilog, cells)
        except (ModelError, OSError) as error:
            print(f"XCHECK FAIL: {error}")
            sys.exit(1)
        failure = run("netlist", args.gate_simulator, [cells, *args.memories, args.netlist, args.testbench],
                      args.include, work, args.seed, args.timeout)
        if failure:
            failures.append(failure)
        runs = "RTL and final netlist"

    if failures:
        for failure in failures:
            print(f"XCHECK FAIL: {failure}")
        sys.exit(1)
    print(f"XCHECK PASS: {runs}, no control output unknown after reset")


if __name__ == "__main__":
    main()
