#!/usr/bin/env python3
"""Splice the routing of the changed nets from a scratch DEF into the patched DEF.

Every other line of the patched DEF is kept as it is. A changed net that is missing from
either DEF, or has no routing in the scratch DEF, stops the splice.
"""
import argparse
import sys


def net_blocks(path):
    blocks = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('NETS '):
                inside = True
                continue
            if stripped.startswith('END NETS'):
                inside = False
                continue
            if inside:
                if stripped.startswith('- '):
                    current = stripped.split()[1]
                    blocks[current] = []
                if current is not None:
                    blocks[current].append(line)
                    if stripped.endswith(';'):
                        current = None
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip() and not line.startswith('#')]
    if not changed:
        sys.exit('splice: no changed nets listed')
    scratch = net_blocks(args.scratch)
    for net in changed:
        if net not in scratch:
            sys.exit(f'splice: {net} is not a net of {args.scratch}')
        if not any('ROUTED' in line for line in scratch[net]):
            sys.exit(f'splice: {net} has no routing in {args.scratch}')

    spliced = 0
    inside = False
    skipping = False
    with open(args.patched) as source, open(args.out, 'w') as out:
        for line in source:
            stripped = line.strip()
            if stripped.startswith('NETS '):
                inside = True
            elif stripped.startswith('END NETS'):
                inside = False
            if inside and stripped.startswith('- ') and stripped.split()[1] in changed:
                name = stripped.split()[1]
                header = scratch[name][0].strip().split('+')[0].split()
                if header != stripped.split('+')[0].split():
                    sys.exit(f'splice: {name} connects other pins in the scratch DEF')
                out.writelines(scratch[name])
                spliced += 1
                skipping = not stripped.endswith(';')
                continue
            if skipping:
                skipping = not stripped.endswith(';')
                continue
            out.write(line)
    if spliced != len(changed):
        sys.exit(f'splice: {spliced} of {len(changed)} nets found in {args.patched}')
    print(f'splice: {spliced} nets spliced into {args.out}')


if __name__ == '__main__':
    main()
