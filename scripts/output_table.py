#!/usr/bin/env python3
import argparse
import sys

GROUPS = [f'cluster{port:02d}' for port in range(12)] + [f'link{port}' for port in range(12, 16)] + ['apb']
COLUMNS = [('SS', 'setup'), ('SS', 'hold'), ('FF', 'hold')]


def stop(message):
    print(f'OUTPUT-READING FAIL: {message}')
    sys.exit(1)


parser = argparse.ArgumentParser(description='Output slacks as sign-off reads them and with the opposite reference arrival.')
parser.add_argument('readings', nargs='+', help='files written by scripts/output_reading.tcl')
args = parser.parse_args()

slacks = {}
references = []
for name in args.readings:
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        stop(f'cannot read {name}: {error.strerror}')
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 8 and words[0] == 'slack':
            _, corner, group, clock, check, signoff, opposite, endpoint = words
            try:
                slacks[(group, corner, check)] = (clock, float(signoff), float(opposite), endpoint)
            except ValueError:
                stop(f'{name}:{number}: unparsed figures')
        elif len(words) == 6 and words[0] == 'reference':
            references.append(words[1:])
        else:
            stop(f'{name}:{number}: unparsed line')

missing = [f'{group} {check} {corner}' for group in GROUPS for corner, check in COLUMNS if (group, corner, check) not in slacks]
if missing:
    stop(f'no figure for {", ".join(missing)}')
if {(corner, clock) for corner, clock, *_ in references} != {(corner, clock) for corner in ('SS', 'FF') for clock in ('clk', 'pclk')}:
    stop('a reference arrival is missing')

for corner, clock, pin, late, early in sorted(references):
    spread = float(late) - float(early)
    print(f'reference {clock} {corner}: {pin}, late {late} ps, early {early} ps, {spread:.1f} ps apart')
print()

header = ['group', 'clock'] + [f'{check} {corner} {reading}' for corner, check in COLUMNS for reading in ('sign-off', 'opposite')]
rows = []
for group in GROUPS:
    row = [group, slacks[(group, 'SS', 'setup')][0]]
    for corner, check in COLUMNS:
        _, signoff, opposite, _ = slacks[(group, corner, check)]
        row += [f'{signoff:.1f}', f'{opposite:.1f}']
    rows.append(row)
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print('  '.join(cell.rjust(width) if column > 1 else cell.ljust(width) for column, (cell, width) in enumerate(zip(row, widths))))
print()

misses = []
for group in GROUPS:
    for corner, check in COLUMNS:
        _, signoff, opposite, endpoint = slacks[(group, corner, check)]
        if opposite < 0:
            misses.append(f'{group} {check} {corner} {opposite:.1f} ps at {endpoint} ({signoff:.1f} ps as signed off)')

# the opposite reading is information for the chip, so a miss is stated, not failed
if misses:
    print(f'OUTPUT-READING: {len(misses)} of {len(GROUPS) * len(COLUMNS)} checks miss with the opposite reference arrival:')
    for miss in misses:
        print(f'  {miss}')
else:
    print(f'OUTPUT-READING: all {len(GROUPS)} groups meet setup and hold with the opposite reference arrival')
