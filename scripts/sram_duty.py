#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ModelError, write_cell_models


def fail(message):
    print(f"SRAM-DUTY FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models for the RTL")
    parser.add_argument("--netlist")
    parser.add_argument("--kit-verilog")
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--testbench", nargs="+", required=True)
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"))
    parser.add_argument("--simulator", required=True, help="command line that takes the top, then -f FILE and plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if bool(args.rtl) == bool(args.netlist):
        fail("give either --rtl or --netlist")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # sources
    defines = list(args.define)
    if args.netlist:
        if not args.kit_verilog:
            fail("a netlist run needs --kit-verilog")
        design = [args.netlist]
        defines.append("DUTY_NETLIST")
    else:
        design = [*args.rtl, *args.cells]
    sources = [*design, *args.memories, *args.testbench, args.monitor]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    if args.netlist:
        cells = work / "cells.v"
        try:
            write_cell_models(args.netlist, args.kit_verilog, cells)
        except (ModelError, OSError) as error:
            fail(str(error))
        sources.insert(0, cells)

    files = work / "files.f"
    files.write_text("".join(f"+define+{name}\n" for name in defines)
                     + "".join(f"{Path(path).resolve()}\n" for path in sources))

    # run
    plusargs = shlex.split(args.plusargs)
    if args.window:
        plusargs += [f"+duty_from_ns={args.window[0]}", f"+duty_to_ns={args.window[1]}"]
    command = shlex.split(args.simulator) + ["nts_tb", "-f", str(files), *plusargs]
    log = work / "sim.log"
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"still running after {args.timeout} s (see {log})")
    seconds = time.monotonic() - start

    # verdict and table
    lines = log.read_text(errors="replace").splitlines()
    table = [line[5:] for line in lines if line.startswith("DUTY ") and not line.startswith("DUTY FAIL")]
    problems = [line for line in lines if line.startswith("DUTY FAIL")]
    if status != 0:
        problems.append(f"simulator exit status {status}")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    if "DUTY DONE" not in lines:
        problems.append("no DUTY DONE")
    rows = [line for line in table if line.split()[0] not in ("phase", "DONE")]
    if not rows:
        problems.append("no duty table")
    for line in problems:
        print(f"SRAM-DUTY FAIL: {line}")
    if problems:
        print(f"SRAM-DUTY FAIL: see {log}")
        sys.exit(1)

    kind = "netlist" if args.netlist else "RTL"
    result = [line for line in table if line != "DONE"]
    result.append(f"{kind} run, {seconds:.1f} s")
    (work / "duty_table.txt").write_text("\n".join(result) + "\n")
    gates = [line[10:] for line in lines if line.startswith("DUTY-GATE ")]
    (work / "gate_edges.txt").write_text("".join(f"{line}\n" for line in gates))
    print("\n".join(result))
    print(f"SRAM-DUTY PASS: {kind}, {len(rows)} rows")


if __name__ == "__main__":
    main()
