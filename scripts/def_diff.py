#!/usr/bin/env python3
"""Compare two DEFs of one design and list every net whose connections or wiring differ.

Every section but NETS must match line for line. With --allowed, a changed net that is not
listed, or a listed net that did not change, fails the comparison.
"""
import argparse
import re
import sys


def read_def(path):
    sections = {}
    nets = {}
    name = 'HEADER'
    lines = []
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|ROWS|TRACKS|GCELLGRID)\b', stripped)
            if match and not stripped.startswith('END'):
                sections[name] = lines
                name = match.group(1)
                lines = []
                continue
            if stripped == f'END {name}':
                sections[name] = lines
                name = 'BODY'
                lines = []
                continue
            if name == 'NETS':
                if stripped.startswith('- '):
                    current = stripped.split()[1]
                    nets[current] = []
                if current is not None:
                    nets[current].append(stripped)
                    if stripped.endswith(';'):
                        current = None
                continue
            lines.append(stripped)
    sections[name] = lines
    if not nets:
        sys.exit(f'def-diff: no nets in {path}')
    return sections, nets


def layers(text):
    found = set()
    for statement in re.split(r'\b(?:ROUTED|NEW)\b', ' '.join(text))[1:]:
        fields = statement.replace(';', ' ').split()
        if not fields:
            continue
        points = statement.count('(')
        vias = [name for name in fields if re.fullmatch(r'VIA(\d)\d\w*', name)]
        if 'RECT' in fields or points >= 2:
            found.add(fields[0])
        for via in vias:
            found.add(f'V{via[3]}')
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--allowed', help='file listing the nets that may change')
    args = parser.parse_args()

    start_sections, start_nets = read_def(args.start)
    final_sections, final_nets = read_def(args.final)
    status = 0
    for section in sorted(set(start_sections) | set(final_sections)):
        if start_sections.get(section) != final_sections.get(section):
            print(f'def-diff: section {section} differs')
            status = 1
    changed = sorted(net for net in set(start_nets) | set(final_nets) if start_nets.get(net) != final_nets.get(net))
    touched = set()
    print(f'{"net":<28} {"layers before":<26} {"layers after":<26}')
    for net in changed:
        before = layers(start_nets[net]) if net in start_nets else {'(new)'}
        after = layers(final_nets[net]) if net in final_nets else {'(removed)'}
        touched |= (before ^ after) | before | after
        print(f'{net:<28} {" ".join(sorted(before)):<26} {" ".join(sorted(after)):<26}')
    touched -= {'(new)', '(removed)'}
    print(f'def-diff: {len(changed)} nets changed, on {" ".join(sorted(touched, key=lambda name: (name[0], int(name[1:])))) or "no layer"}')
    if args.allowed:
        with open(args.allowed) as handle:
            allowed = {line.strip() for line in handle if line.strip() and not line.startswith('#')}
        for net in sorted(set(changed) - allowed):
            print(f'def-diff: {net} changed but is not listed')
            status = 1
        for net in sorted(allowed - set(changed)):
            print(f'def-diff: {net} is listed but did not change')
            status = 1
    print('DEF-DIFF PASS' if status == 0 else 'DEF-DIFF FAIL')
    return status


if __name__ == '__main__':
    sys.exit(main())
