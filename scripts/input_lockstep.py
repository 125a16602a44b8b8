#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

RENAMED = ("nts_input", "nts_voq_ram", "nts_clock_gate")


def fail(message):
    print(f"INPUT-LOCKSTEP FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 2.0 RTL folder")
    parser.add_argument("--new", required=True, help="folder with the changed input unit, laid over the base")
    parser.add_argument("--patch", help="patch applied to the changed copy (paths a/rtl/...)")
    parser.add_argument("--base-patch", help="patch applied to the release 2.0 copy (paths a/rtl/...)")
    parser.add_argument("--expect-mismatch", action="store_true")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4, 5])
    parser.add_argument("--cycles", type=int, default=50000)
    parser.add_argument("--simulator", required=True, help="command line that takes the top, then -f FILE and plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    base = Path(args.base)
    new = Path(args.new)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for path in [base / "nts_input.sv", new / "nts_input.sv", Path(args.testbench), *map(Path, args.cells),
                 *map(Path, args.memories)]:
        if not path.is_file():
            fail(f"missing {path}")

    # release 2.0 copy under its own module names, with the base patch if one is given
    if args.base_patch:
        shutil.copytree(base, work / "base_source" / "rtl")
        base = work / "base_source" / "rtl"
        result = subprocess.run(["patch", "-p1", "-d", str(work / "base_source"), "--no-backup-if-mismatch", "-i",
                                 str(Path(args.base_patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{args.base_patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    base_copy = work / "base"
    base_copy.mkdir()
    pattern = re.compile(r"\b(" + "|".join(RENAMED) + r")\b")
    for name in RENAMED:
        text = (base / f"{name}.sv").read_text()
        if not re.search(rf"^module {name}\b", text, re.MULTILINE):
            fail(f"{base / name}.sv does not declare module {name}")
        (base_copy / f"{name}_base.sv").write_text(pattern.sub(r"\1_base", text))

    # changed copy, the base files with the changed ones laid over them
    new_copy = work / "new" / "rtl"
    shutil.copytree(base, new_copy)
    changed = sorted(path.name for path in new.glob("*.sv"))
    for name in changed:
        shutil.copy(new / name, new_copy / name)
    if args.patch:
        result = subprocess.run(["patch", "-p1", "-d", str(work / "new"), "--no-backup-if-mismatch", "-i",
                                 str(Path(args.patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{args.patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")

    sources = [*sorted(base_copy.glob("*.sv")), *sorted(new_copy.glob("*.sv")), *args.cells, *args.memories,
               args.testbench]
    files = work / "files.f"
    files.write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    print(f"changed files from {new}: {' '.join(changed)}")

    # one run per seed
    failed = 0
    total = 0
    for seed in args.seeds:
        command = shlex.split(args.simulator) + ["input_lockstep_tb", "-f", str(files), "--seed", str(seed),
                                                 f"+seed={seed}", f"+cycles={args.cycles}"]
        log = work / f"seed_{seed}.log"
        start = time.monotonic()
        with open(log, "w") as output:
            try:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                        timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        seconds = time.monotonic() - start

        lines = log.read_text(errors="replace").splitlines()
        mismatches = [line for line in lines if line.startswith("LOCKSTEP FAIL:")]
        ports = [line for line in lines if re.match(r"LOCKSTEP port \d+: \d+ cycles compared", line)]
        compared = [int(line.split()[3]) for line in ports]
        passed = (status == 0 and f"LOCKSTEP PASS: seed {seed}, {args.cycles} cycles" in " ".join(lines)
                  and not mismatches and len(ports) == 4 and min(compared) >= args.cycles - 8)

        if args.expect_mismatch:
            if status not in (0, None) and mismatches:
                print(f"caught  seed {seed} {seconds:7.1f} s  {mismatches[0]}")
            else:
                failed += 1
                print(f"MISSED  seed {seed} {seconds:7.1f} s  no mismatch reported (see {log})")
        elif passed:
            total += args.cycles
            print(f"pass  seed {seed} {seconds:7.1f} s")
            for line in ports:
                print(f"      {line[len('LOCKSTEP '):]}")
        else:
            failed += 1
            errors = [line for line in lines if line.startswith(("ERROR", "FATAL"))]
            reason = (mismatches + errors + [f"exit status {status}, {len(ports)} port summaries"])[0]
            print(f"FAIL  seed {seed} {seconds:7.1f} s  {reason} (see {log})")

    if args.expect_mismatch:
        print(f"input-lockstep: the broken copy was caught on {len(args.seeds) - failed} of {len(args.seeds)} seeds")
    else:
        print(f"input-lockstep: {len(args.seeds) - failed} of {len(args.seeds)} seeds passed, {total} cycles compared")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
