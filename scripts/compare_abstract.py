#!/usr/bin/env python3
"""Compare a block abstract's outline and pins with a reference abstract."""
import argparse
import sys

from lef_abstract import LefError, read_abstract


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('abstract', help='LEF abstract to judge')
    parser.add_argument('reference', help='LEF abstract whose outline and pins it must keep')
    parser.add_argument('--tolerance', type=float, default=0.0005, help='um')
    args = parser.parse_args()

    try:
        new = read_abstract(args.abstract)
        old = read_abstract(args.reference)
    except (LefError, OSError) as error:
        print(f'COMPARE-ABSTRACT FAIL: {error}')
        return 1

    faults = []
    if new.name != old.name:
        faults.append(f'macro {new.name}, reference {old.name}')
    if abs(new.width - old.width) > args.tolerance or abs(new.height - old.height) > args.tolerance:
        faults.append(f'outline {new.width} by {new.height} um, reference {old.width} by {old.height} um')
    for name in sorted(set(old.pins) - set(new.pins)):
        faults.append(f'pin {name} is missing')
    for name in sorted(set(new.pins) - set(old.pins)):
        faults.append(f'pin {name} is not in the reference')
    for name in sorted(set(new.pins) & set(old.pins)):
        pin, reference = new.pins[name], old.pins[name]
        if (pin.direction, pin.use) != (reference.direction, reference.use):
            faults.append(f'pin {name} is {pin.direction} {pin.use}, reference {reference.direction} {reference.use}')
        shapes = sorted(pin.shapes)
        reference_shapes = sorted(reference.shapes)
        same = len(shapes) == len(reference_shapes) and all(
            a[0] == b[0] and all(abs(p - q) <= args.tolerance for p, q in zip(a[1:], b[1:]))
            for a, b in zip(shapes, reference_shapes))
        if not same:
            faults.append(f'pin {name} has shapes {shapes}, reference {reference_shapes}')

    signals = sum(1 for pin in new.pins.values() if pin.use not in ('POWER', 'GROUND'))
    print(f'outline {new.width} by {new.height} um, {signals} signal pins, {len(new.pins) - signals} supply pins')
    for fault in faults[:20]:
        print(f'  {fault}')
    if len(faults) > 20:
        print(f'  and {len(faults) - 20} more')
    if faults:
        print(f'COMPARE-ABSTRACT FAIL: {len(faults)} differences from {args.reference}')
        return 1
    print(f'COMPARE-ABSTRACT PASS: outline and every pin equal {args.reference}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
