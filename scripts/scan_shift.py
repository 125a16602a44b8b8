#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
CHAINS = 16

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
EMPTY = "module {name};\nendmodule\n"


class ModelError(Exception):
    pass


def fail(message):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(1)


def netlist_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def write_cell_models(netlist, kit_dir, out_file):
    masters = netlist_masters(netlist)
    if not masters:
        raise ModelError(f"no cell instances found in {netlist}")

    kit_modules = {}
    primitives = {}
    module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
    primitive_pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.S | re.M)
    for name in KIT_FILES:
        text = Path(kit_dir, name).read_text()
        for match in module_pattern.finditer(text):
            kit_modules[match.group(1)] = match.group(0)
        for match in primitive_pattern.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))

    models = ["`timescale 1ns/1ps\n", *(text + "\n" for text in primitives.values())]
    missing = []
    for master in sorted(masters):
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            continue
        base = match.group(1)
        if base.startswith("ICG"):
            models.append(CLOCK_GATE.format(name=master))
        elif base.startswith(("TAPCELL", "FILLER", "DECAP")):
            models.append(EMPTY.format(name=master))
        elif base in kit_modules:
            body = kit_modules[base].replace(f"{base}_ASAP7_75t_R", master, 1)
            models.append(body + "\n")
        else:
            missing.append(master)
    if missing:
        raise ModelError(f"no model for {', '.join(missing)}")

    Path(out_file).parent.mkdir(parents=True, exist_ok=True)
    Path(out_file).write_text("\n".join(models))
    return masters


def read_chains(chain_file):
    chains = {}
    with open(chain_file) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{chain_file} line {number} is not 'chain position clock flop'")
            chain, position, clock = int(fields[0]), int(fields[1]), fields[2]
            entry = chains.setdefault(chain, {"clock": clock, "length": 0})
            if position != entry["length"] or clock != entry["clock"]:
                fail(f"{chain_file} line {number}: chain {chain} out of order or with two clocks")
            entry["length"] += 1
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{chain_file} names chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        expected = "pclk" if chain == CHAINS - 1 else "clk"
        if entry["clock"] != expected:
            fail(f"chain {chain} is clocked by {entry['clock']}, not {expected}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit-verilog", required=True)
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command line that takes the top module name next")
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.chains, args.testbench, *args.memories]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    # run-time cell models
    cells = work / "cells.v"
    try:
        masters = write_cell_models(args.netlist, args.kit_verilog, cells)
    except (ModelError, OSError) as error:
        fail(str(error))

    # every scan flop must sit in a chain
    chains = read_chains(args.chains)
    scan_flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
    chained = sum(entry["length"] for entry in chains.values())
    if scan_flops != chained:
        fail(f"{scan_flops} scan flops in the netlist, {chained} in the chain list")

    files = work / "files.f"
    sources = [str(Path(f).resolve()) for f in [cells, *args.memories, args.netlist, args.testbench]]
    files.write_text(f"+incdir+{Path(args.include).resolve()}\n" + "\n".join(sources) + "\n")
    plusargs = [f"+length{chain}={chains[chain]['length']}" for chain in range(CHAINS)]
    plusargs.append(f"+extra={args.extra_cycles}")
    command = shlex.split(args.simulator) + ["scan_tb", "-f", str(files)] + plusargs

    log = work / "scan_shift.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation still running after {args.timeout} s (see {log})")

    # one CHAIN line per chain and the bench verdict
    results = {}
    verdict = None
    for line in log.read_text().splitlines():
        match = re.match(r"^CHAIN (\d+) length (\d+) (inverted|true) checked (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
        elif line.startswith("SCAN "):
            verdict = line.split()[1]
    for chain in range(CHAINS):
        if chain in results:
            length, polarity, checked, errors = results[chain]
            print(f"chain {chain:2d}  {chains[chain]['clock']:4s}  {length:>5s} flops  {polarity:8s}  "
                  f"{checked} bits  {errors} errors")
    if status != 0:
        fail(f"simulator exit status {status} (see {log})")
    if len(results) != CHAINS or verdict is None:
        fail(f"{len(results)} of {CHAINS} chain results in {log}")
    bad = [chain for chain, result in results.items() if int(result[3]) != 0 or int(result[2]) == 0]
    if bad or verdict != "PASS":
        fail(f"chains {bad} do not shift (see {log})")
    print(f"SCAN-SHIFT PASS: {CHAINS} chains, {chained} flops shifted with the expected polarity")


if __name__ == "__main__":
    main()
