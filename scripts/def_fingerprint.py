#!/usr/bin/env python3
# Base layout fingerprint

import argparse
import hashlib
import os
import shlex
import sys
import time

# Component attributes that change nothing drawn are left out, and any other unknown one fails the read
# Bucket counts per section: by the first byte of the name's hash, and across them by the second byte
BUCKETS = {"components": (256, 64), "pins": (16, 8), "rows": (16, 8), "die": (1, 1), "nets": (256, 64)}
DIGESTS_PER_LINE = 8
SHOWN_LINES = 20
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
UNDRAWN = {"SOURCE", "WEIGHT"}
PARENTHESES = {"(", ")"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "GROUPS", "REGIONS", "BLOCKAGES",
                    "FILLS", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES", "SLOTS"}


class DefError(Exception):
    pass


def statements(path, skipped):
    """Tokens of each statement outside the skipped sections, without the closing semicolon."""
    pending = []
    skip_until = None
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if skip_until:
                if text == skip_until:
                    skip_until = None
                continue
            if not text or text.startswith("#"):
                continue
            if not pending:
                start = number
                first = text.split(None, 1)[0]
                if first in skipped:
                    skip_until = "END " + first
                    continue
                if first == "END":
                    yield number, text.split()
                    continue
            pending.append(text)
            if text.endswith(";"):
                tokens = " ".join(pending).split()
                pending = []
                if tokens[-1] != ";":
                    raise DefError(f"line {start}: no space before the semicolon")
                yield start, tokens[:-1]
    if pending or skip_until:
        raise DefError(f"line {start}: the file ends inside a statement or section")


def attributes(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif not groups:
            raise DefError(f"unexpected {token}")
        else:
            groups[-1].append(token)
    return groups


def placement(attribute):
    keyword, opening, x, y, closing, orient = attribute
    if opening != "(" or closing != ")" or orient not in ORIENTS:
        raise DefError("bad placement " + " ".join(attribute))
    return f"{keyword} {int(x)} {int(y)} {orient}"


def component(tokens):
    name, master = tokens[1], tokens[2]
    place = None
    for attribute in attributes(tokens[3:]):
        keyword = attribute[0]
        if keyword in PLACEMENTS:
            place = placement(attribute)
        elif keyword == "UNPLACED" and len(attribute) == 1:
            place = keyword
        elif keyword not in UNDRAWN:
            raise DefError(f"unknown attribute + {keyword}")
    if place is None:
        raise DefError("no placement")
    return name, f"{name} {master} {place}"


def pin(tokens):
    name = tokens[1]
    header = {}
    ports = []
    for attribute in attributes(tokens[2:]):
        keyword = attribute[0]
        if keyword in ("NET", "DIRECTION", "USE") and len(attribute) == 2:
            header[keyword] = keyword + " " + attribute[1]
        elif keyword == "SPECIAL" and len(attribute) == 1:
            header[keyword] = keyword
        elif keyword in {"PORT", "LAYER", "POLYGON", "VIA"} | PLACEMENTS:
            if keyword == "PORT" or not ports:
                ports.append(([], []))
            shapes, place = ports[-1]
            if keyword in PLACEMENTS:
                place.append(placement(attribute))
            elif keyword != "PORT":
                shapes.append(" ".join(token for token in attribute if token not in PARENTHESES))
        else:
            raise DefError(f"unknown attribute + {keyword}")
    if "NET" not in header:
        raise DefError("no net")

    # Sort shapes and ports, whose order means nothing
    fields = [header[key] for key in ("NET", "SPECIAL", "DIRECTION", "USE") if key in header]
    port_texts = sorted(", ".join(sorted(shapes) + place) for shapes, place in ports)
    return name, " | ".join([name + " " + " ".join(fields)] + port_texts)


def net(tokens):
    """A net's pins in sorted order, and a digest of its wires in the order written."""
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        closing = tokens.index(")", index)
        if closing - index != 3:
            raise DefError("bad connection " + " ".join(tokens[index:closing + 1]))
        pins.append(tokens[index + 1] + "/" + tokens[index + 2])
        index = closing + 1
    if index < len(tokens) and tokens[index] != "+":
        raise DefError(f"unexpected {tokens[index]}")
    wiring = " ".join(tokens[index:])
    return name, f"{name} {' '.join(sorted(pins))} wires {digest([wiring])[:16]}"


def row(tokens):
    name, site, x, y, orient = tokens[1:6]
    if orient not in ORIENTS:
        raise DefError("bad row orientation")
    return name, " ".join([name, site, str(int(x)), str(int(y))] + tokens[5:])


def read_layout(path, with_nets=False):
    """Canonical lines of each section as (name, line) pairs, the nets and their wires only where asked."""
    sections = {name: [] for name in BUCKETS if with_nets or name != "nets"}
    readers = {"components": component, "pins": pin, "nets": net}
    declared = {}
    current = None
    ended = False
    for number, tokens in statements(path, SKIPPED_SECTIONS - ({"NETS"} if with_nets else set())):
        try:
            if current:
                if tokens == ["END", current.upper()]:
                    current = None
                elif tokens[0] == "-":
                    sections[current].append(readers[current](tokens))
                else:
                    raise DefError("not an object")
            elif tokens[0] in ("COMPONENTS", "PINS", "NETS"):
                current = tokens[0].lower()
                declared[current] = int(tokens[1])
            elif tokens[0] == "ROW":
                sections["rows"].append(row(tokens))
            elif tokens[0] in ("DESIGN", "UNITS", "DIEAREA"):
                sections["die"].append((tokens[0], " ".join(t for t in tokens if t not in PARENTHESES)))
            elif tokens == ["END", "DESIGN"]:
                ended = True
        except (DefError, IndexError, ValueError) as error:
            raise DefError(f"line {number}: cannot read '{' '.join(tokens)[:100]}' ({error})")

    # Hold the counts to the section headers
    if not ended:
        raise DefError("no END DESIGN, the file is cut short")
    for section in [name for name in ("components", "pins", "nets") if name in sections]:
        if section not in declared:
            raise DefError(f"no {section.upper()} section")
        if declared[section] != len(sections[section]):
            raise DefError(f"{section.upper()} declares {declared[section]} but holds {len(sections[section])}")
    if "DIEAREA" not in [name for name, _ in sections["die"]]:
        raise DefError("no DIEAREA")
    return sections


def digest(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


def slots(section, name):
    key = hashlib.sha256(name.encode()).digest()
    primary, cross = BUCKETS[section]
    return key[0] % primary, key[1] % cross


def fingerprint(sections):
    """Fingerprint entries as (key, value) pairs, in file order."""
    entries = []
    for section, objects in sections.items():
        objects = sorted(objects, key=lambda item: item[1])
        entries.append((f"section {section}", f"{len(objects)} {digest(line for _, line in objects)}"))

        # Count components by master
        if section == "components":
            masters = {}
            for _, line in objects:
                master = line.split()[1]
                masters[master] = masters.get(master, 0) + 1
            entries += [(f"master {master}", str(count)) for master, count in sorted(masters.items())]

        # Digest each bucket of both families
        for family, size in enumerate(BUCKETS[section]):
            groups = [[] for _ in range(size)]
            for name, line in objects:
                groups[slots(section, name)[family]].append(line)
            digests = [digest(group)[:12] for group in groups]
            for first in range(0, size, DIGESTS_PER_LINE):
                key = f"{('bucket', 'cross')[family]} {section} {first:03d}"
                entries.append((key, " ".join(digests[first:first + DIGESTS_PER_LINE])))
    return entries


def relative(path):
    path = os.path.relpath(os.path.abspath(path))
    return path if not path.startswith("..") else os.path.abspath(path)


def load(path, with_nets=False):
    started = time.time()
    print(f"fingerprint: reading {path}" + (" with its nets and wires" if with_nets else ""), flush=True)
    sections = read_layout(path, with_nets)
    counts = ", ".join(f"{len(objects)} {section}" for section, objects in sections.items() if section != "die")
    print(f"fingerprint: read {counts} in {time.time() - started:.1f} s", flush=True)
    return sections


def write(arguments):
    entries = fingerprint(load(arguments.def_path, arguments.nets))
    command = ["python3", relative(sys.argv[0]), "write", "--def", relative(arguments.def_path),
               "--out", relative(arguments.out), "--label", arguments.label] + (["--nets"] if arguments.nets else [])
    title = "Layout fingerprint with nets and wires" if arguments.nets else "Base layout fingerprint"
    header = [f"# {title}, generated: do not edit",
              "# Command: " + shlex.join(command),
              "# Layout: " + arguments.label,
              "# Check with: python3 scripts/def_fingerprint.py check --def DEF --fingerprint " + relative(arguments.out)]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header + [f"{key} {value}" for key, value in entries]) + "\n")
    print(f"fingerprint: wrote {len(header) + len(entries)} lines to {arguments.out}")
    return 0


def read_fingerprint(path):
    label = "an unlabelled layout"
    entries = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("# Layout: "):
                label = line[len("# Layout: "):].strip()
            elif line.strip() and not line.startswith("#"):
                words = line.split()
                width = 3 if words[0] in ("bucket", "cross") else 2
                entries[" ".join(words[:width])] = " ".join(words[width:])
    if not any(key.startswith("section ") for key in entries):
        raise DefError(f"{path} holds no sections")
    return label, entries


def section_of(key):
    words = key.split()
    return "components" if words[0] == "master" else " ".join(words[1:2])


def report(sections, expected, actual):
    """Print what differs, and the rebuilt lines where both bucket families differ."""
    changed = [key for key in dict.fromkeys(list(expected) + list(actual)) if expected.get(key) != actual.get(key)]
    for key in changed:
        if section_of(key) not in sections:
            print(f"fingerprint: unknown entry in the fingerprint: {key}")
    for section, objects in sections.items():
        keys = [key for key in changed if section_of(key) == section]
        if not keys:
            print(f"fingerprint: {section} match")
            continue

        # Name the totals that changed, and the buckets
        bad = ([], [])
        for key in keys:
            old, new = expected.get(key, "").split(), actual.get(key, "").split()
            if key.startswith(("bucket ", "cross ")):
                first = int(key.split()[2])
                family = bad[0] if key.startswith("bucket ") else bad[1]
                family.extend(first + index for index in range(max(len(old), len(new)))
                              if old[index:index + 1] != new[index:index + 1])
            else:
                print(f"fingerprint: {key} differs, count {old[0] if old else 'none'} in the fingerprint "
                      f"and {new[0] if new else 'none'} in the DEF")
        print(f"fingerprint: {section} differ in buckets {bad[0] or 'none'} and cross buckets {bad[1] or 'none'}")

        # Show the rebuilt lines that lie in a differing bucket of each family
        shown = [line for name, line in sorted(objects, key=lambda item: item[1])
                 if all(not bad[family] or slot in bad[family] for family, slot in enumerate(slots(section, name)))]
        print(f"fingerprint: {len(shown)} {section} lines of the DEF lie in those buckets"
              + (f", the first {SHOWN_LINES}:" if len(shown) > SHOWN_LINES else ":"))
        for line in shown[:SHOWN_LINES]:
            print("    " + (line if len(line) < 200 else line[:200] + " ..."))
    return sorted({section_of(key) for key in changed})


def check(arguments):
    label, expected = read_fingerprint(arguments.fingerprint)
    print(f"fingerprint: checking against {label}")
    sections = load(arguments.def_path, "section nets" in expected)
    actual = dict(fingerprint(sections))
    differing = report(sections, expected, actual)
    if differing:
        print(f"fingerprint: FAIL, {', '.join(differing)} of {arguments.def_path} differ from {label}")
        return 1
    names = {"components": "components", "pins": "pins", "rows": "rows", "die": "die area", "nets": "nets and wires"}
    print(f"fingerprint: PASS, {arguments.def_path} equals {label} in {', '.join(names[name] for name in sections)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Fingerprint of the placed objects of a DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_path", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--label", required=True)
    writer.add_argument("--nets", action="store_true", help="take in every net's pins and wires too")
    checker = commands.add_parser("check")
    checker.add_argument("--def", dest="def_path", required=True)
    checker.add_argument("--fingerprint", required=True)
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except (OSError, DefError, UnicodeDecodeError) as error:
        print(f"fingerprint: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
