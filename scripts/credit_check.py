#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--testbench", nargs="+", required=True)
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--define", nargs="*", default=[])
    parser.add_argument("--tests", nargs="+", default=["workload", "packet_flows", "packet_cases"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", default="0.640")
    parser.add_argument("--simulator", required=True, help="command line that takes the top, then -f FILE and plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # sources
    sources = [*args.rtl, *args.cells, *args.memories, *args.testbench, args.monitor]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        print(f"CREDIT-CHECK FAIL: missing {' '.join(missing)}")
        sys.exit(1)
    files = work / "files.f"
    files.write_text("".join(f"+define+{name}\n" for name in args.define)
                     + "".join(f"{Path(path).resolve()}\n" for path in sources))

    # one run per test
    failed = 0
    for test in args.tests:
        plusargs = [f"+test={test}", f"+seed={args.seed}", f"+period_ns={args.period_ns}"]
        command = shlex.split(args.simulator) + ["nts_tb", "-f", str(files), "--seed", str(args.seed), *plusargs]
        log = work / f"{test}.log"
        start = time.monotonic()
        with open(log, "w") as output:
            try:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        seconds = time.monotonic() - start

        lines = log.read_text(errors="replace").splitlines()
        problems = []
        if status is None:
            problems.append(f"still running after {args.timeout} s")
        elif status != 0:
            problems.append(f"exit status {status}")
        if "CREDIT monitor on 16 tx_credit ports" not in lines:
            problems.append("the monitor did not start")
        passes = [line for line in lines if line.startswith("CREDIT PASS: ")]
        if not passes:
            problems.append("no CREDIT PASS line")
        problems += [line for line in lines if line.startswith("CREDIT FAIL")]
        if "BENCH PASS" not in lines:
            problems.append("no BENCH PASS")
        problems += [line for line in lines if line.startswith("BENCH ERROR") or line.startswith("BENCH FAIL")][:3]

        if problems:
            failed += 1
            print(f"FAIL  {test:14s} {seconds:7.1f} s  {log}")
            for line in dict.fromkeys(problems):
                print(f"      {line}")
        else:
            print(f"pass  {test:14s} {seconds:7.1f} s  {passes[-1][len('CREDIT PASS: '):]}")

    total = len(args.tests)
    print(f"credit-check: {total - failed} of {total} runs passed at {args.period_ns} ns, seed {args.seed}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
