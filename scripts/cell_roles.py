#!/usr/bin/env python3
# Cell count and area by role, for one layout or two

import argparse
import re
import sys
from collections import defaultdict

# Roles by instance name, first match wins
ROLES = [
    ("spare cells", r"^spare_"),
    ("clock tree", r"^(clkbuf|clkload|clk_)"),
    ("scan enable tree", r"^scan_enable_"),
    ("hold buffers", r"^hold"),
    ("repair buffers", r"^(rebuffer|split|wire|max_length|load_slew|load)"),
    ("remapped gates", r"^remap"),
    ("port buffers", r"^(input|output)\d"),
    ("memories", r"^memory|u_.*\.u_macro"),
    ("taps and boundary", r"^(TAP|PHY)_"),
    ("fill", r"^FILLER"),
    ("synthesized logic", r".*"),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_components(path, sizes):
    counts = defaultdict(int)
    areas = defaultdict(float)
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            if master not in sizes:
                sys.exit(f"cell roles: no size for {master} ({name})")
            role = next(role for role, pattern in ROLES if re.match(pattern, name))
            counts[role] += 1
            areas[role] += sizes[master]
    return counts, areas


def read_power(path):
    # Per-instance power from the sign-off report, in watts, summed by role
    power = defaultdict(float)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"cell roles: {path} has no instance power table")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            role = next(role for role, pattern in ROLES if re.match(pattern, fields[0]))
            power[role] += float(fields[column])
    return power


def main():
    parser = argparse.ArgumentParser(description="Cell count and area by role")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="one layout, or a base and a changed one")
    parser.add_argument("--label", nargs="+", default=None)
    parser.add_argument("--power", nargs="+", default=None, help="the sign-off run's instance power table of each layout")
    arguments = parser.parse_args()
    labels = arguments.label or [f"layout {index + 1}" for index in range(len(arguments.defs))]

    # Read every layout
    sizes = read_sizes(arguments.lef)
    layouts = [read_components(path, sizes) for path in arguments.defs]
    print(f"cell roles: {', '.join(f'{label} = {path}' for label, path in zip(labels, arguments.defs))}")

    # Print each role, and the change where two layouts are given
    header = f"{'role':20s}" + "".join(f"{label:>24s}" for label in labels)
    if len(layouts) == 2:
        header += f"{'change':>24s}"
    print(header)
    standard = [0.0] * len(layouts)
    for role, _ in ROLES:
        row = f"{role:20s}"
        for index, (counts, areas) in enumerate(layouts):
            row += f"{counts[role]:>9,d} {areas[role]:>11,.1f} um2"
            if role not in ("memories", "fill", "taps and boundary"):
                standard[index] += areas[role]
        if len(layouts) == 2:
            row += f"{layouts[1][0][role] - layouts[0][0][role]:>+9,d} {layouts[1][1][role] - layouts[0][1][role]:>+11,.1f} um2"
        print(row)
    row = f"{'logic and buffers':20s}" + "".join(f"{'':>9s} {area:>11,.1f} um2" for area in standard)
    if len(layouts) == 2:
        row += f"{'':>9s} {standard[1] - standard[0]:>+11,.1f} um2"
    print(row)

    # Power by role, in milliwatts
    if arguments.power:
        powers = [read_power(path) for path in arguments.power]
        print(f"{'power':20s}" + "".join(f"{label:>24s}" for label in labels) + (f"{'change':>24s}" if len(powers) == 2 else ""))
        for role, _ in ROLES + [("all", None)]:
            values = [sum(power.values()) if role == "all" else power[role] for power in powers]
            row = f"{role:20s}" + "".join(f"{value * 1e3:>21.3f} mW" for value in values)
            if len(values) == 2:
                row += f"{(values[1] - values[0]) * 1e3:>+21.3f} mW"
            print(row)


if __name__ == "__main__":
    main()
