#!/usr/bin/env python3
"""Windows of the die that DRC draws checked"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SWAPPED = {"E", "W", "FE", "FW"}


def window_centre(path):
    """Place a window by the supply straps that it holds: M9 runs upright and M8 across, over the whole die."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    spans = {}
    for name, layer in (("M8", 80), ("M9", 90)):
        region = db.Region(top.begin_shapes_rec(layout.layer(layer, 0)))
        if region.is_empty():
            sys.exit(f"drc windows: {path} has no {name} straps to place it by")
        spans[name] = region.bbox().to_dtype(layout.dbu)
    return die, db.DPoint(spans["M9"].center().x, spans["M8"].center().y)


# A grid cell is exactly one sign-off DRC window. Sign-off cuts the die outline into equal columns and rows of at
# most 10 um and counts a marker for the window that it touches, so column and row here follow the same cut.
def grid_cell(x, y, die, grid):
    column = int((x - die.left) / (die.width() / grid))
    row = int((y - die.bottom) / (die.height() / grid))
    return min(max(column, 0), grid - 1), min(max(row, 0), grid - 1)


def cells_under(box, die, grid):
    low = grid_cell(box.left, box.bottom, die, grid)
    high = grid_cell(box.right, box.top, die, grid)
    return {(c, r) for c in range(low[0], high[0] + 1) for r in range(low[1], high[1] + 1)}


def name_key(name):
    """Drop the backslashes with which DEF escapes brackets, since a list of net names may lack them."""
    return name.replace("\\", "")


def read_lef(paths):
    """Sites and macros of the LEF files: name to (class, width, height) in um."""
    sites, macros = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"drc windows: no LEF at {path}")
        kind = name = None
        entry = {}
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    kind = "skip"
                elif kind == "skip":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        kind = None
                elif kind is None and words[0] in ("SITE", "MACRO") and len(words) == 2:
                    kind, name, entry = words[0], words[1], {"class": ""}
                elif kind and words[:2] == ["END", name]:
                    if "size" not in entry:
                        sys.exit(f"drc windows: {kind.lower()} {name} in {path} has no SIZE")
                    (sites if kind == "SITE" else macros)[name] = (entry["class"], *entry["size"])
                    kind = None
                elif kind and words[0] == "CLASS":
                    entry["class"] = " ".join(words[1:]).rstrip(" ;")
                elif kind and words[0] == "SIZE":
                    entry["size"] = (float(words[1]), float(words[3]))
    return sites, macros


def def_statements(lines, end):
    """Split a DEF section into its statements, each as a list of words, up to the END line."""
    words = []
    for line in lines:
        if line.startswith(end):
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    sys.exit(f"drc windows: the DEF ends inside a section, no '{end}' line")


def net_statements(lines, wanted):
    """Words of the statements of the wanted nets only, since splitting all of a routed DEF takes long."""
    words = None
    for line in lines:
        if line.startswith("END NETS"):
            if words is not None:
                yield words
            return
        stripped = line.lstrip()
        if stripped.startswith("- "):
            if words is not None:
                yield words
            words = [] if name_key(stripped.split()[1]) in wanted else None
        if words is not None:
            words.extend(word for word in line.split() if word != ";")
    sys.exit("drc windows: the DEF ends inside its NETS section")


def route_boxes(words, units):
    """Boxes of a net's wire segments, patches and vias, from the words of its DEF statement, in um."""
    boxes = []
    at = None
    i = 0
    routing = False
    while i < len(words):
        word = words[i]
        if word == "+":
            routing = words[i + 1] in ROUTE_STARTS
            i += 2
            # Skip the layer name that opens the routing
            if routing:
                at = None
                i += 1
            continue
        if not routing:
            i += 1
            continue
        if word == "NEW":
            at = None
            i += 2
        elif word == "(":
            close = words.index(")", i)
            values = words[i + 1:close]
            x = at[0] if values[0] == "*" else int(values[0])
            y = at[1] if values[1] == "*" else int(values[1])
            if at is not None:
                boxes.append(db.Box(at[0], at[1], x, y))
            at = (x, y)
            i = close + 1
        elif word == "RECT":
            close = words.index(")", i)
            dx1, dy1, dx2, dy2 = (int(v) for v in words[i + 2:close])
            boxes.append(db.Box(at[0] + dx1, at[1] + dy1, at[0] + dx2, at[1] + dy2))
            i = close + 1
        elif word == "VIRTUAL":
            close = words.index(")", i)
            at = (int(words[i + 2]), int(words[i + 3]))
            i = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            i += 2
        elif word == "TAPER":
            i += 1
        else:
            # Any other word after a point is a via placed on that point
            if at is None:
                sys.exit(f"drc windows: unparsed word '{word}' in the routing of net {words[1]}")
            boxes.append(db.Box(at[0], at[1], at[0], at[1]))
            i += 1
    return [box.to_dtype(1 / units) for box in boxes]


def read_def(path, masters, sites, nets):
    """Die, macro outlines, standard-cell rows, cell centres and the wires of the named nets of a DEF, in um."""
    if not os.path.isfile(path):
        sys.exit(f"drc windows: no DEF at {path}")
    layout = {"die": None, "macros": [], "rows": [], "cells": [], "wires": {}, "pins": {}}
    units = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(w) for w in words if w.lstrip("-").isdigit()]
                xs, ys = points[0::2], points[1::2]
                layout["die"] = db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif words[0] == "ROW":
                site, x, y, orient = words[2], int(words[3]), int(words[4]), words[5]
                if site not in sites:
                    sys.exit(f"drc windows: row {words[1]} stands on site {site}, which no LEF defines")
                width, height = sites[site][1:]
                if orient in SWAPPED:
                    width, height = height, width
                count_x, count_y, step_x, step_y = (int(words[i]) for i in (7, 9, 11, 12)) if "DO" in words \
                    else (1, 1, 0, 0)
                right = x / units + (count_x - 1) * step_x / units + width
                top = y / units + (count_y - 1) * step_y / units + height
                layout["rows"].append(db.DBox(x / units, y / units, right, top))
            elif words[0] == "COMPONENTS":
                read_components(def_statements(lines, "END COMPONENTS"), units, masters, layout)
                if not nets:
                    break
            elif words[0] == "NETS" and nets:
                for statement in net_statements(lines, nets):
                    key = name_key(statement[1])
                    connections = statement[:statement.index("+")] if "+" in statement else statement
                    layout["pins"][key] = connections.count("(")
                    layout["wires"][key] = route_boxes(statement, units)
                break
    if layout["die"] is None or units is None:
        sys.exit(f"drc windows: {path} has no DIEAREA or UNITS line")
    return layout


def read_components(statements, units, masters, layout):
    """Sort the placed components into macro outlines and centres of standard cells other than fill and taps."""
    for words in statements:
        name, master = words[1], words[2]
        if master not in masters:
            sys.exit(f"drc windows: component {name} is a {master}, which no LEF defines")
        kind, width, height = masters[master]
        status = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            continue
        x, y, orient = int(words[status + 2]) / units, int(words[status + 3]) / units, words[status + 5]
        if orient in SWAPPED:
            width, height = height, width
        if kind == "BLOCK":
            layout["macros"].append((name, master, db.DBox(x, y, x + width, y + height)))
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            layout["cells"].append(db.DPoint(x + width / 2, y + height / 2))


def classify(layout, halo, grid):
    """Share of each window under macros, halos and rows, and its class by the largest share."""
    per_um = 1000
    die = layout["die"]
    macros = db.Region([box.to_itype(1 / per_um) for _, _, box in layout["macros"]])
    halos = db.Region([box.enlarged(halo, halo).to_itype(1 / per_um) for _, _, box in layout["macros"]]) - macros
    rows = db.Region([box.to_itype(1 / per_um) for box in layout["rows"]]) - macros - halos
    counts = {}
    for point in layout["cells"]:
        cell = grid_cell(point.x, point.y, die, grid)
        counts[cell] = counts.get(cell, 0) + 1
    width, height = die.width() / grid, die.height() / grid
    classes = {}
    for column in range(grid):
        for row in range(grid):
            window = db.DBox(die.left + column * width, die.bottom + row * height,
                             die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            area = window.area() * per_um ** 2
            clip = db.Region(window.to_itype(1 / per_um))
            macro = (macros & clip).area() / area
            in_rows = (rows & clip).area() / area
            halo_share = (halos & clip).area() / area
            rest = max(1 - macro - in_rows, 0)
            name = max((macro, "macro"), (in_rows, "rows"), (rest, "halo/channel"))[1]
            classes[column, row] = (name, macro, halo_share, max(rest - halo_share, 0), in_rows,
                                    counts.get((column, row), 0))
    return classes


def print_classes(classes, union, grid, layout, halo):
    print(f"drc windows: {len(layout['macros'])} macros, halo {halo:g} um, {len(layout['rows'])} rows, "
          f"{len(layout['cells'])} standard cells other than fill and taps")
    print("drc windows: a window's class is the largest of its shares under a macro, under a standard-cell row, "
          "and the rest (halos, gaps without rows, the core margin) as halo/channel")
    print(f"{'class':<14}{'windows':>8}{'checked':>9}{'unchecked':>11}{'cells checked':>15}{'cells unchecked':>17}")
    totals = [0, 0, 0, 0, 0]
    for name in ("macro", "halo/channel", "rows"):
        cells = [cell for cell, entry in classes.items() if entry[0] == name]
        checked = [cell for cell in cells if cell in union]
        counts = sum(classes[cell][5] for cell in checked), sum(classes[cell][5] for cell in cells if cell not in union)
        row = (len(cells), len(checked), len(cells) - len(checked), *counts)
        totals = [a + b for a, b in zip(totals, row)]
        print(f"{name:<14}{row[0]:>8}{row[1]:>9}{row[2]:>11}{row[3]:>15}{row[4]:>17}")
    print(f"{'total':<14}{totals[0]:>8}{totals[1]:>9}{totals[2]:>11}{totals[3]:>15}{totals[4]:>17}")
    print("drc windows: unchecked windows, with their shares under a macro, a halo, other gaps and rows, "
          "and the standard cells centred in them")
    for cell in sorted(set(classes) - union, key=lambda cell: (cell[1], cell[0])):
        name, macro, halo_share, gap, in_rows, count = classes[cell]
        print(f"  {f'{cell[0]},{cell[1]}':<7}{name:<14}macro {100 * macro:3.0f}%  halo {100 * halo_share:3.0f}%  "
              f"gap {100 * gap:3.0f}%  rows {100 * in_rows:3.0f}%  cells {count:>4}")


def print_nets(nets, layout, draws, classes, grid):
    """Windows that each net's wires cross, and the draws that checked them."""
    die = layout["die"]
    union = set().union(*draws.values())
    crossed = set()
    pairs = checked_pairs = 0
    for key, name in nets.items():
        if not layout["wires"].get(key):
            continue
        cells = set()
        for box in layout["wires"][key]:
            cells |= cells_under(box, die, grid)
        crossed |= cells
        pairs += len(cells)
        checked_pairs += len(cells & union)
        print(f"drc windows: net {name}, {len(cells)} windows, {len(cells & union)} checked")
        for cell in sorted(cells, key=lambda cell: (cell[1], cell[0])):
            takers = [draw for draw, taken in draws.items() if cell in taken]
            print(f"  {f'{cell[0]},{cell[1]}':<7}{classes[cell][0]:<14}{','.join(takers) if takers else 'unchecked'}")
    wired = sum(1 for key in nets if layout["wires"].get(key))
    print(f"drc windows: {wired} nets with wires cross {len(crossed)} windows, {len(crossed & union)} of them checked; "
          f"{checked_pairs} of {pairs} net and window pairs checked")
    missed = sorted(crossed - union, key=lambda cell: (cell[1], cell[0]))
    print("drc windows: crossed and unchecked: " + (" ".join(f"{c},{r} ({classes[c, r][0]})" for c, r in missed)
                                                   or "none"))


def read_nets(path):
    if not os.path.isfile(path):
        sys.exit(f"drc windows: no net list at {path}")
    with open(path) as names:
        nets = {name_key(line.strip()): line.strip() for line in names if line.strip() and not line.startswith("#")}
    if not nets:
        sys.exit(f"drc windows: {path} names no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Find which windows of the die each DRC draw checked")
    parser.add_argument("--grid", type=int, default=17, help="windows along each side of the die")
    parser.add_argument("--def", dest="def_file", help="final DEF: class of every window by what lies under it")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files that define the DEF's sites and masters")
    parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um")
    parser.add_argument("--nets", help="file of net names, one a line: windows that their wires cross (needs --def)")
    parser.add_argument("draws", nargs="+", help="name=folder of a sign-off run's drc check")
    args = parser.parse_args()
    if args.nets and not args.def_file:
        parser.error("--nets needs --def")
    if args.def_file and not args.lef:
        parser.error("--def needs --lef")

    union = set()
    taken = {}
    window_die = None
    for draw in args.draws:
        name, folder = draw.split("=", 1)
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc windows: no window layouts in {folder}")
        cells = set()
        for path in files:
            die, centre = window_centre(path)
            window_die = window_die or die
            column = int(centre.x / (die.width() / args.grid))
            row = int(centre.y / (die.height() / args.grid))
            cells.add((column, row))
        if len(cells) != len(files):
            sys.exit(f"drc windows: {name} has {len(files)} windows but they fall on {len(cells)} grid cells")
        new = cells - union
        union |= cells
        taken[name] = cells
        print(f"drc windows: draw {name}, {len(cells)} windows, {len(new)} not checked by an earlier draw: "
              + " ".join(f"{c},{r}" for c, r in sorted(cells)))
    total = args.grid * args.grid
    print(f"drc windows: {len(union)} of {total} windows checked by {len(args.draws)} draws, {100 * len(union) / total:.1f}%")
    if not args.def_file:
        return 0

    # Read the layout and hold its die to the windows' own
    sites, masters = read_lef(args.lef)
    nets = read_nets(args.nets) if args.nets else {}
    print(f"drc windows: reading {args.def_file}" + (f" for {len(nets)} nets" if nets else ""), flush=True)
    layout = read_def(args.def_file, masters, sites, nets)
    die = layout["die"]
    if any(not math.isclose(a, b, abs_tol=0.001) for a, b in zip((die.left, die.bottom, die.right, die.top),
           (window_die.left, window_die.bottom, window_die.right, window_die.top))):
        sys.exit(f"drc windows: the DEF's die {die} is not the windows' die {window_die}, so the grids differ")
    if not layout["macros"]:
        sys.exit(f"drc windows: {args.def_file} has no placed macro of class BLOCK")

    # Class of every window
    classes = classify(layout, args.halo, args.grid)
    print_classes(classes, union, args.grid, layout, args.halo)
    if not nets:
        return 0

    # Windows under the named nets' wires
    print_nets(nets, layout, taken, classes, args.grid)
    missing = [name for key, name in nets.items() if key not in layout["wires"]]
    bare = [name for key, name in nets.items() if key in layout["wires"] and not layout["wires"][key]]

    # A net left with one pin, such as the old net of a moved pin, has nothing to route
    single = [name for name in bare if layout["pins"][name_key(name)] <= 1]
    bare = [name for name in bare if name not in single]
    for name in single:
        print(f"drc windows: net {name} has one pin and no wires, as a net with nothing to join")
    for name in missing:
        print(f"drc windows: FAIL net {name} is not in the NETS section of {args.def_file}")
    for name in bare:
        pins = layout["pins"][name_key(name)]
        print(f"drc windows: FAIL net {name} has no routed wires in {args.def_file} ({pins} pins)")
    if missing or bare:
        print(f"drc windows: {len(missing) + len(bare)} of {len(nets)} nets have no wires to place")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
