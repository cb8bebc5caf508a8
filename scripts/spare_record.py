#!/usr/bin/env python3
"""Spare cell record of a layout"""

import argparse
import collections
import gzip
import re
import sys


def read_def(path):
    """Give the DEF's units, rows, memories and spare cells, and the nets on each spare's pins."""
    units = None
    rows = []
    macros = []
    spares = []
    pins = collections.defaultdict(dict)
    net_size = {}
    in_components = False
    in_nets = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets:
                if line.startswith("END NETS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 2 or words[0] != "-":
                    continue
                net = words[1]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split(" + ")[0])
                net_size[net] = len(connections)
                for instance, pin in connections:
                    if instance.startswith("spare_"):
                        pins[instance][pin] = net
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master.startswith("fakeram"):
                    macros.append((name, master, float(x), float(y), orient))
                elif name.startswith("spare_"):
                    spares.append((name, master, float(x), float(y)))
    if units is None or not rows:
        sys.exit(f"spare record: {path} has no units or rows")
    if not net_size:
        sys.exit(f"spare record: {path} has no nets, so the spares in use can't be told apart")
    return units, rows, macros, spares, pins, net_size


def spare_taken(name, master, pins, net_size):
    """A spare is free while its inputs sit on its cluster's ties; a flop's data input sits on the high one."""
    cluster = "_".join(name.split("_")[:2])
    low, high = f"{cluster}_lo", f"{cluster}_hi"
    connections = pins.get(name, {})
    if "tie" in name.split("_")[2:3]:
        return False
    if master.startswith("SDF") or master.startswith("DFF"):
        return connections.get("D") != high
    for pin, net in connections.items():
        if pin in ("Y", "QN", "Q", "CON", "SN"):
            if net_size.get(net, 0) > 1:
                return True
        elif net != low:
            return True
    return False


def read_lef_sizes(paths):
    """Give each macro's width and height in um from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_leakage(paths, cells):
    """Give each named cell's leakage in nW, as the mean over the Liberty's states of the supply's leakage."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in cells:
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            values = [float(value) for value, pin in re.findall(
                r"leakage_power \(\) \{\s*value : ([-0-9.eE]+);\s*when : \"[^\"]*\";\s*related_pg_pin : (\w+);", body)
                if pin == "VDD"]
            if not values:
                sys.exit(f"spare record: no supply leakage for {cell} in {path}")
            leakage[cell] = sum(values) / len(values) / 1000.0
    return leakage


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def main():
    parser = argparse.ArgumentParser(description="Record the spare cell clusters of a layout and measure their reach")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--run", required=True, help="name of the run whose layout this is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, rows, macros, spares, spare_pins, net_size = read_def(args.layout)
    taken = {name for name, master, _, _ in spares if spare_taken(name, master, spare_pins, net_size)}
    sizes = read_lef_sizes(args.lef)
    masters = sorted({master for _, master, _, _ in spares})
    missing = [master for master in masters + [m for _, m, _, _, _ in macros] if master not in sizes]
    if missing:
        sys.exit(f"spare record: no LEF size for {', '.join(sorted(set(missing)))}")
    if not spares:
        sys.exit(f"spare record: {args.layout} holds no spare cells")
    leakage = read_leakage(args.liberty, masters)
    missing = [master for master in masters if master not in leakage]
    if missing:
        sys.exit(f"spare record: no Liberty for {', '.join(missing)}")
    print(f"spare record: {len(spares)} spare cells, {len(taken)} of them taken, {len(macros)} memories in {args.layout}")

    # Group the cells by cluster and measure each cluster's box
    clusters = collections.OrderedDict()
    for name, master, x, y in sorted(spares):
        cluster = "_".join(name.split("_")[:2])
        width, height = sizes[master]
        clusters.setdefault(cluster, []).append((name, master, x / units, y / units, width, height))
    boxes = {}
    for cluster, cells in clusters.items():
        boxes[cluster] = (min(c[2] for c in cells), min(c[3] for c in cells),
                          max(c[2] + c[4] for c in cells), max(c[3] + c[5] for c in cells))

    # Measure the farthest standard-cell site from every cluster, on every other row
    memories = []
    for _, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        memories.append((x / units, y / units, x / units + width, y / units + height))
    worst = (0.0, 0.0, 0.0)
    for index, (x0, y0, count, step) in enumerate(sorted(rows, key=lambda row: (row[1], row[0]))):
        if index % 2:
            continue
        y = y0 / units + 0.135
        for site in range(0, count, 10):
            x = (x0 + site * step) / units + 0.027
            if any(box_distance(x, y, memory) == 0 for memory in memories):
                continue
            nearest = min(box_distance(x, y, box) for box in boxes.values())
            if nearest > worst[0]:
                worst = (nearest, x, y)
    print(f"spare record: farthest standard-cell site ({worst[1]:.1f}, {worst[2]:.1f}) lies {worst[0]:.1f} um "
          f"from a cluster, limit {args.reach:g} um")

    # Write the record
    kinds = sorted({re.sub(r"x\w*_ASAP7_75t_\w+$", "", master) for master in masters})
    totals = collections.Counter()
    lines = []
    for cluster, cells in clusters.items():
        count = collections.Counter(re.sub(r"x\w*_ASAP7_75t_\w+$", "", master) for name, master, *_ in cells
                                    if name not in taken)
        used = sum(name in taken for name, *_ in cells)
        area = sum(c[4] * c[5] for c in cells)
        leak = sum(leakage[c[1]] for c in cells)
        totals.update(count)
        totals["cells"] += len(cells)
        totals["taken"] += used
        totals["area"] += area
        totals["leakage"] += leak
        x0, y0, x1, y1 = boxes[cluster]
        lines.append([cluster, f"{x0:.2f}", f"{y0:.2f}", f"{x1 - x0:.2f} x {y1 - y0:.2f}"]
                     + [str(count[kind]) for kind in kinds] + [str(used), str(len(cells)), f"{area:.3f}", f"{leak:.2f}"])
    header = ["cluster", "x (um)", "y (um)", "size (um)"] + kinds + ["taken", "cells", "area (um2)", "leakage (nW)"]
    lines.append(["total", "", "", ""] + [str(totals[kind]) for kind in kinds]
                 + [str(totals["taken"]), str(totals["cells"]), f"{totals['area']:.3f}", f"{totals['leakage']:.2f}"])
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.out, "w") as stream:
        stream.write("Spare cell clusters\n===================\n\n")
        stream.write(f"Generated by scripts/spare_record.py from the routed layout of run {args.run}. Do not edit by hand.\n\n")
        stream.write(f"{len(clusters)} clusters, {totals['cells']} cells, {totals['area']:.1f} um2 of cell area, "
                     f"{totals['leakage'] / 1000:.3f} uW of leakage at TT (the mean of each cell's Liberty states). "
                     f"The farthest standard-cell site lies {worst[0]:.1f} um from a cluster, Manhattan, "
                     f"against a limit of {args.reach:g} um. Places are the lower left corners of the clusters. "
                     f"The kind columns count the free cells that each cluster still holds, and {totals['taken']} "
                     f"cells are taken by a change.\n\n")
        stream.write(rule + "\n")
        stream.write("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n")
        stream.write(rule + "\n")
        for line in lines:
            stream.write("  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip() + "\n")
        stream.write(rule + "\n")
    print(f"spare record: {len(clusters)} clusters, {totals['cells']} cells, {totals['area']:.1f} um2, "
          f"{totals['leakage'] / 1000:.3f} uW at TT, written to {args.out}")
    if worst[0] > args.reach:
        print(f"spare record: FAIL, a standard-cell site lies {worst[0]:.1f} um from every cluster")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
