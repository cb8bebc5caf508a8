#!/usr/bin/env python3
# Pins of a block's abstract

import argparse
import shlex
import sys
from pathlib import Path


def read_abstract(path):
    """Return the macro's size and {pin: (direction, use, [(layer, x1, y1, x2, y2), ...])} from a LEF."""
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3].rstrip(";"))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "", []]
        elif pin is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pins[pin][2].sort()
            pin = None
            layer = None
        elif words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif words[0] == "USE":
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 6:
                raise ValueError(f"{path}:{number}: a pin shape without its layer or corners")
            pins[pin][2].append((layer, *(f"{float(v):.4f}" for v in words[1:5])))
    if size is None or not pins:
        raise ValueError(f"{path}: no macro size or no pins")
    return size, pins


def table_lines(size, pins):
    lines = [f"size {size[0]} {size[1]}"]
    for name in sorted(pins):
        direction, use, shapes = pins[name]
        for shape in shapes:
            lines.append(f"pin {name} {direction} {use} {' '.join(shape)}")
    return lines


def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or not lines[0].startswith("size "):
        raise ValueError(f"{path}: no size line")
    return lines


def write(arguments):
    size, pins = read_abstract(arguments.lef)
    header = ["# Pins of a block's abstract, generated: do not edit",
              f"# Command: python3 scripts/lef_pins.py write --lef {arguments.lef} --out {arguments.out} --label {shlex.quote(arguments.label)}",
              f"# Abstract: {arguments.label}",
              f"# Check with: python3 scripts/lef_pins.py check --lef LEF --pins {arguments.out}"]
    lines = table_lines(size, pins)
    Path(arguments.out).write_text("\n".join(header + lines) + "\n")
    print(f"lef pins: wrote {len(pins)} pins and {len(lines) - 1} shapes to {arguments.out}")
    return 0


def check(arguments):
    expected = read_table(arguments.pins)
    size, pins = read_abstract(arguments.lef)
    found = table_lines(size, pins)
    print(f"lef pins: {arguments.lef} has {len(pins)} pins and {len(found) - 1} shapes, {arguments.pins} has "
          f"{len(expected) - 1} shapes")
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    for line in missing:
        print(f"  expected, not found: {line}")
    for line in extra:
        print(f"  found, not expected: {line}")
    if missing or extra:
        moved = sorted({line.split()[1] for line in missing + extra if line.startswith("pin ")})
        print(f"lef pins: FAIL, {len(missing)} shapes missing and {len(extra)} new"
              + (f", pins {' '.join(moved[:10])}" if moved else ""))
        return 1
    print("lef pins: PASS, every pin at the same place, layer and size")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin table of a block's abstract")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--lef", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--label", required=True, help="the release, commit and run that wrote the abstract")
    checker = commands.add_parser("check")
    checker.add_argument("--lef", required=True)
    checker.add_argument("--pins", required=True)
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"lef pins: FAIL, the check could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
