import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

REMOVED = ("M8", "M9", "V7", "V8")
KEPT = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def layer_numbers(layer_properties):
    numbers = {}
    for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\w+)", Path(layer_properties).read_text()):
        numbers.setdefault(name, int(number))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp, which still names M8 to V8")
    args = parser.parse_args()

    try:
        numbers = layer_numbers(args.layer_properties)
        missing = [name for name in REMOVED + KEPT if name not in numbers]
        if missing:
            raise ValueError(f"{args.layer_properties} names no {', '.join(missing)}")
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"CHECK-GDS FAIL: {error}")
        sys.exit(1)

    # shapes of each layer number, over every datatype and cell
    shapes = {}
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        shapes[number] = shapes.get(number, 0) + count

    failures = []
    for name in REMOVED:
        count = shapes.get(numbers[name], 0)
        print(f"{name:3s} layer {numbers[name]:3d}: {count} shapes")
        if count:
            failures.append(f"{count} shapes on {name}")
    empty = [name for name in KEPT if not shapes.get(numbers[name])]
    if empty:
        failures.append(f"no shapes on {', '.join(empty)}, so the layer numbers do not fit this file")

    if failures:
        print(f"CHECK-GDS FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print(f"CHECK-GDS PASS: no shape on {', '.join(REMOVED)} in {args.gds}")


if __name__ == "__main__":
    main()
