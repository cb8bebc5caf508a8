#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="Point the design description at a patched copy of the sources")
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("--bench", action="store_true", help="take the testbench and its model from the copy too")
parser.add_argument("--period-ns", type=float, help="core clock period of the product, where it has a clock of its own")
parser.add_argument("--sdc", help="the product's functional constraints, for the flow")
arguments = parser.parse_args()

design = json.load(open(arguments.design))

# Move each file into the copy, and stop on one that the copy lacks
def moved(path):
    target = os.path.join(arguments.source, path)
    if not os.path.isfile(target):
        sys.exit(f"eco design: {target} is missing from the patched copy")
    return target

design["files"] = [moved(path) for path in design["files"]]
if arguments.bench:
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
# Give the product's core clock and constraints
if arguments.period_ns is not None:
    core = design["clocks"][0]
    if core["port"] != "clk":
        sys.exit(f"eco design: the first clock is {core['port']}, not clk")
    core["period_ns"] = arguments.period_ns
    core["target_ns"] = arguments.period_ns
if arguments.sdc:
    if not os.path.isfile(arguments.sdc):
        sys.exit(f"eco design: no constraints at {arguments.sdc}")
    design["flow"]["sdc"] = [arguments.sdc]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
