#!/usr/bin/env python3
# Netlist without one output port

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: netlist_drop_port.py PORT NETLIST OUTPUT", file=sys.stderr)
        return 2
    port, source, target = sys.argv[1:]
    text = open(source).read()

    # Find the top module's header, the first one in the file
    header = re.search(r"\bmodule\s+\\?[\w$]+\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        print(f"netlist_drop_port: no module header in {source}", file=sys.stderr)
        return 2
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        print(f"netlist_drop_port: {port} is not a port of the first module of {source}", file=sys.stderr)
        return 2
    kept = ", ".join(name for name in names if name != port)

    # Turn the output declaration into a wire
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", flags=re.M)
    body = text[header.end():]
    body, changed = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body, count=1)
    if changed != 1:
        print(f"netlist_drop_port: no output declaration of {port} in {source}", file=sys.stderr)
        return 2
    result = text[:header.start(1)] + kept + text[header.end(1):header.end()] + body
    open(target, "w").write(result)
    print(f"netlist_drop_port: {port} removed from the ports of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
