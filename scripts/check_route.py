#!/usr/bin/env python3
import pathlib
import re
import sys

reports = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/nts/reports")
name = sys.argv[2] if len(sys.argv) > 2 else "nts"
pending_file = pathlib.Path("signoff/pending")
pending = pending_file.read_text().split() if pending_file.exists() else []

drc_report = reports / "6_final_drc.rpt"
timing_report = reports / "6_final_timing.rpt"
for report in (drc_report, timing_report):
    if not report.exists():
        sys.exit(f"route: FAIL {report} is missing")

violations = len(re.findall(r"^violation type:", drc_report.read_text(), re.M))
timing = timing_report.read_text()
setup = re.search(r"^worst slack max (-?[0-9.]+)", timing, re.M)
hold = re.search(r"^worst slack min (-?[0-9.]+)", timing, re.M)
if not setup or not hold:
    sys.exit(f"route: FAIL no worst slack lines in {timing_report}")

failures = []
if violations and f"{name}:routing" not in pending:
    failures.append(f"{violations} router violations")
for kind, match in (("setup", setup), ("hold", hold)):
    if float(match[1]) < 0 and f"{name}:slack" not in pending:
        failures.append(f"{kind} slack {match[1]} ps")

summary = f"{violations} router violations, setup {setup[1]} ps, hold {hold[1]} ps"
if failures:
    sys.exit(f"route: FAIL {', '.join(failures)} ({summary})")
print(f"route: pass ({summary})")
