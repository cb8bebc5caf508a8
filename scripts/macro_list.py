#!/usr/bin/env python3
# Usable memory macros of the kit

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

WITHDRAWN_DEPTH = 256
WITHDRAWN_WIDTH = 64


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def lef_macros(path):
    """Return {name: {"class", "size", "pins"}} with pins as {base: {"direction", "bits"}}."""
    macros = {}
    current = None
    pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            current = {"class": "", "size": None, "pins": {}, "lef": str(path)}
            macros[words[1]] = current
        elif current is None:
            continue
        elif words[0] == "CLASS" and pin is None and len(words) > 1:
            current["class"] = words[1]
        elif words[0] == "SIZE" and len(words) >= 4:
            current["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) > 1:
            match = re.match(r"^([^\[]+)(?:\[(\d+)\])?$", words[1])
            base, index = match.group(1), match.group(2)
            pin = current["pins"].setdefault(base, {"direction": "", "bits": set()})
            pin["bits"].add(int(index) if index is not None else 0)
        elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
            pin["direction"] = words[1].upper()
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] not in ("PORT",):
                pin = None
            elif pin is None and words[1] in macros:
                current = None
    return macros


def lef_shape(macro):
    """Depth and width from the pins: the address bus and the widest data output."""
    pins = macro["pins"]
    address = [p for name, p in pins.items() if "addr" in name.lower() and p["direction"] == "INPUT"]
    outputs = [p for p in pins.values() if p["direction"] == "OUTPUT"]
    if not address or not outputs:
        return None
    address_width = max(len(p["bits"]) for p in address)
    width = max(len(p["bits"]) for p in outputs)
    return 2 ** address_width, width


def liberty_memories(path):
    """Return {cell: (address_width, word_width)} from the memory groups of one Liberty file."""
    text = read_text(path)
    found = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
        start = cell.end()
        following = re.search(r"\bcell\s*\(", text[start:])
        body = text[start:start + following.start()] if following else text[start:]
        memory = re.search(r"\bmemory\s*\(\s*\)\s*\{([^}]*)\}", body)
        if not memory:
            continue
        address = re.search(r"address_width\s*:\s*(\d+)", memory.group(1))
        word = re.search(r"word_width\s*:\s*(\d+)", memory.group(1))
        if address and word:
            found[cell.group(1)] = (int(address.group(1)), int(word.group(1)))
    return found


def main():
    parser = argparse.ArgumentParser(description="List the kit's memory macros, with every withdrawn shape set apart.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/macros")
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    lef_files = sorted((kit / "lef").glob("*.lef"))
    lib_files = sorted(p for p in (kit / "lib").rglob("*") if p.name.endswith((".lib", ".lib.gz")))
    if not lef_files or not lib_files:
        print(f"macro_list: no LEF or Liberty found under {kit}", file=sys.stderr)
        return 2
    print(f"macro_list: reading {len(lef_files)} LEF and {len(lib_files)} Liberty files from {kit}")

    # Collect the block macros of the LEF views
    macros = {}
    for path in lef_files:
        for name, macro in lef_macros(path).items():
            if macro["class"] == "BLOCK":
                macros[name] = macro

    # Collect the memory groups of the Liberty views
    memories = {}
    for path in lib_files:
        if "ASAP7_75t" in path.name or path.name.startswith("asap7sc7p5t"):
            continue
        for cell, shape in liberty_memories(path).items():
            memories[cell] = (shape, str(path))

    # Decide each shape from the views, which must agree
    rows = []
    problems = []
    for name in sorted(set(macros) | set(memories)):
        lef = lef_shape(macros[name]) if name in macros else None
        lib = None
        if name in memories:
            (address_width, word_width), _ = memories[name]
            lib = (2 ** address_width, word_width)
        if lef and lib and lef != lib:
            problems.append(f"{name}: LEF gives {lef[0]}x{lef[1]} but Liberty gives {lib[0]}x{lib[1]}")
            continue
        shape = lib or lef
        if shape is None:
            problems.append(f"{name}: no address bus or data output found in its views")
            continue
        views = "+".join(v for v, present in (("lef", name in macros), ("lib", name in memories)) if present)
        rows.append((name, shape[0], shape[1], views))

    if problems:
        for problem in problems:
            print(f"macro_list: {problem}", file=sys.stderr)
        return 1

    # Write both lists
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    withdrawn = [row for row in rows if (row[1], row[2]) == (WITHDRAWN_DEPTH, WITHDRAWN_WIDTH)]
    usable = [row for row in rows if row not in withdrawn]
    header = "# generated by scripts/macro_list.py from the kit's LEF and Liberty\n# name depth width views\n"
    for filename, chosen in (("usable.txt", usable), ("withdrawn.txt", withdrawn)):
        with open(out / filename, "w") as stream:
            stream.write(header)
            for name, depth, width, views in chosen:
                stream.write(f"{name} {depth} {width} {views}\n")
    for name, depth, width, views in rows:
        state = "withdrawn" if (depth, width) == (WITHDRAWN_DEPTH, WITHDRAWN_WIDTH) else "usable"
        print(f"  {name:24} {depth:5} x {width:<4} {views:8} {state}")
    print(f"macro_list: {len(usable)} usable, {len(withdrawn)} withdrawn, written to {out}")
    if not withdrawn:
        print(f"macro_list: no {WITHDRAWN_DEPTH}x{WITHDRAWN_WIDTH} shape found in the kit", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
