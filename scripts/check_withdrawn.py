#!/usr/bin/env python3
# Withdrawn macro check

import argparse
import re
import struct
import sys
from pathlib import Path

FOUND = 1
CANNOT_RUN = 2

GDS_STRNAME = 0x0606
GDS_SNAME = 0x1206
GDS_ENDLIB = 0x0400


def withdrawn_names(path):
    names = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            names[words[0]] = "x".join(words[1:3])
    return names


def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def text_references(path, names, verilog):
    text = path.read_text(errors="replace")
    if verilog:
        text = strip_verilog_comments(text)
    pattern = re.compile(r"(?<![\w$])\\?(" + "|".join(re.escape(n) for n in names) + r")(?![\w$])")
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in pattern.finditer(line):
            found.append((number, match.group(1)))
    return found


def gds_references(path, names):
    """Structure names and references of a GDS stream, read record by record."""
    data = path.read_bytes()
    found = []
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"broken record at byte {offset}")
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
            if name in names:
                found.append((offset, name))
        offset += length
        if kind == GDS_ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no end of library record")
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail on any reference to a withdrawn macro shape.")
    parser.add_argument("--withdrawn", default="build/macros/withdrawn.txt")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL sources")
    parser.add_argument("--netlist", nargs="*", default=[], help="gate netlists")
    parser.add_argument("--def", dest="defs", nargs="*", default=[], help="DEF files")
    parser.add_argument("--gds", nargs="*", default=[], help="GDS files")
    arguments = parser.parse_args()

    # Read the withdrawn shapes
    if not Path(arguments.withdrawn).is_file():
        print(f"check_withdrawn: {arguments.withdrawn} is missing, so nothing can be checked", file=sys.stderr)
        return CANNOT_RUN
    names = withdrawn_names(arguments.withdrawn)
    if not names:
        print(f"check_withdrawn: {arguments.withdrawn} lists no macro, so nothing can be checked", file=sys.stderr)
        return CANNOT_RUN

    # Every named file must exist
    groups = [("rtl", arguments.rtl), ("netlist", arguments.netlist), ("def", arguments.defs), ("gds", arguments.gds)]
    files = [(kind, Path(name)) for kind, names_of_kind in groups for name in names_of_kind]
    if not files:
        print("check_withdrawn: no file was named", file=sys.stderr)
        return CANNOT_RUN
    missing = [str(path) for _, path in files if not path.is_file()]
    if missing:
        print(f"check_withdrawn: missing {' '.join(missing)}", file=sys.stderr)
        return CANNOT_RUN

    # Search each file
    print(f"check_withdrawn: {len(files)} files against {' '.join(sorted(names))}")
    references = 0
    for kind, path in files:
        try:
            if kind == "gds":
                found = gds_references(path, names)
                where = "byte"
            else:
                found = text_references(path, names, verilog=kind in ("rtl", "netlist"))
                where = "line"
        except (OSError, ValueError) as error:
            print(f"check_withdrawn: cannot read {path} ({error})", file=sys.stderr)
            return CANNOT_RUN
        for place, name in found:
            print(f"{path}: {where} {place}: {name} has the withdrawn shape {names[name]}")
        references += len(found)
        print(f"  {kind:8} {path}: {len(found)} references")

    if references:
        print(f"check_withdrawn: FAIL, {references} references to withdrawn macros")
        return FOUND
    print("check_withdrawn: PASS, no reference to a withdrawn macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
