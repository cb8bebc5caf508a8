#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam", "defparam", "genvar", "integer", "logic"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\"[^\"]*\"|\S")


class NetlistError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(tokens, start):
    """Yield the statements of one module body, up to endmodule, and the index after it."""
    current = []
    depth = 0
    index = start
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "endmodule" and depth == 0:
            if current:
                raise NetlistError(f"statement without ';' before endmodule: {' '.join(current[:6])}")
            return index
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
            if depth < 0:
                raise NetlistError(f"unbalanced '{token}' near {' '.join(current[:6])}")
        if token == ";" and depth == 0:
            yield current
            current = []
        else:
            current.append(token)
    raise NetlistError("module without endmodule")


def instance_type(statement):
    """The cell or module of an instance statement, or a NetlistError if it is none."""
    if len(statement) < 4:
        raise NetlistError(f"cannot read statement: {' '.join(statement)}")
    position = 1
    if statement[position] == "#":
        depth = 0
        for position in range(2, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            if depth == 0:
                break
        position += 1
    name_ok = position < len(statement) and re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", statement[position])
    if not name_ok or statement[position + 1] not in ("(", "[") or statement[-1] != ")":
        raise NetlistError(f"cannot read instance: {' '.join(statement[:8])}")
    return statement[0].lstrip("\\")


def parse(text):
    """Return {module: Counter(cell type)} for every module of the file."""
    tokens = tokens_of(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise NetlistError(f"expected 'module', found '{tokens[index]}'")
        name = tokens[index + 1].lstrip("\\")
        # Skip the header up to its semicolon
        index += 2
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1
        counts = Counter()
        body = statements(tokens, index)
        while True:
            try:
                statement = next(body)
            except StopIteration as done:
                index = done.value
                break
            if statement[0] in KEYWORDS:
                continue
            counts[instance_type(statement)] += 1
        modules[name] = counts
    if not modules:
        raise NetlistError("no module")
    return modules


def flatten(modules, top):
    total = Counter()
    for cell, count in modules[top].items():
        if cell in modules:
            for inner, inner_count in flatten(modules, cell).items():
                total[inner] += count * inner_count
        else:
            total[cell] += count
    return total


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT cells of a netlist, and fail above the limit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="the top module (default: the one no other instantiates)")
    parser.add_argument("--max-percent", type=float, default=25.0)
    arguments = parser.parse_args()

    # Read the netlist
    try:
        with open(arguments.netlist, errors="replace") as stream:
            modules = parse(stream.read())
    except (OSError, NetlistError) as error:
        print(f"slvt_share: FAIL, cannot read {arguments.netlist} ({error})")
        return 2
    top = arguments.top
    if top is None:
        used = {cell for counts in modules.values() for cell in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            print(f"slvt_share: FAIL, cannot tell the top among {', '.join(tops) or 'no module'}")
            return 2
        top = tops[0]
    if top not in modules:
        print(f"slvt_share: FAIL, no module {top}")
        return 2

    # Count by threshold voltage
    cells = flatten(modules, top)
    by_vt = Counter()
    physical = 0
    others = Counter()
    for cell, count in cells.items():
        match = VT_SUFFIX.search(cell)
        if PHYSICAL.match(cell):
            physical += count
        elif match:
            by_vt[VT_NAMES[match.group(1)]] += count
        else:
            others[cell] += count
    logic = sum(by_vt.values())
    if logic == 0:
        print(f"slvt_share: FAIL, {arguments.netlist} holds no standard cell")
        return 2
    share = 100.0 * by_vt["SLVT"] / logic

    # Report
    print(f"slvt_share: {arguments.netlist}, top {top}")
    print(f"  standard cells {logic} (tap, fill and decap cells left out: {physical})")
    for vt in ("LVT", "SLVT", "RVT", "SRAM"):
        if by_vt[vt]:
            print(f"  {vt:5} {by_vt[vt]:7}  {100.0 * by_vt[vt] / logic:5.1f}%")
    for cell, count in sorted(others.items()):
        print(f"  other {cell} {count}")
    if share > arguments.max_percent:
        print(f"slvt_share: FAIL, SLVT is {share:.1f}% of the cells, above {arguments.max_percent:g}%")
        return 1
    print(f"slvt_share: PASS, SLVT is {share:.1f}% of the cells, at most {arguments.max_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
