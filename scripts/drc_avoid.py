#!/usr/bin/env python3
"""Turn the router check's faults on the changed nets into keep-out boxes for the next round.

Prints the number of faults on changed nets, and exits 1 if the report cannot be read.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--dbu', type=int, default=1000)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = {line.strip() for line in handle if line.strip() and not line.startswith('#')}
    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f'drc-avoid: {error}')
    faults = re.findall(r'violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)', text)
    if text.count('violation type:') != len(faults):
        sys.exit(f'drc-avoid: {text.count("violation type:")} faults in {args.report}, {len(faults)} read')
    boxes = []
    for kind, sources, x0, y0, x1, y1, layer in faults:
        nets = {source.split(':', 1)[1] for source in sources.split() if source.startswith('net:')}
        if nets & changed:
            boxes.append((layer, *(round(float(value) * args.dbu) for value in (x0, y0, x1, y1))))
    with open(args.out, 'a') as out:
        for box in boxes:
            out.write(' '.join(str(value) for value in box) + '\n')
    print(f'drc-avoid: {len(faults)} faults, {len(boxes)} on changed nets')
    return len(boxes)


if __name__ == '__main__':
    sys.exit(0 if main() == 0 else 3)
