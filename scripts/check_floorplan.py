#!/usr/bin/env python3
# Floorplan and scan targets of a placed layout

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE = (1.0, 1.3)
HALO_UM = 2.0
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PIN_LAYERS = {"M5", "M6", "M7"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CHAINS = {"clk": 15, "pclk": 1}
CHAIN_SPREAD = 0.05

EDGES = {
    "west": ["req_in_valid", "req_in_hdr", "req_in_sb", "req_in_ready",
             "cpl_in_valid", "cpl_in_hdr", "cpl_in_sb", "cpl_in_ready"],
    "east": ["req_out_valid", "req_out_hdr", "req_out_sb", "req_out_ready",
             "cpl_out_valid", "cpl_out_hdr", "cpl_out_sb", "cpl_out_ready"],
    "south": ["port_present", "port_link_up", "port_posted_empty", "port_quiesce",
              "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr",
              "clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode", "scan_in", "scan_out"],
}
SUPPLY_PORTS = {"VDD", "VSS"}


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}: {text}")
        if not passed:
            self.faults += 1


def read_settings(paths):
    """Return the make variables that flow configurations export, a later file's value over an earlier's."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"^(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    """Return {macro: {"class", "size", "pins": {name: (direction, x_min, x_max)}}}, and the heights of sites under "sites"."""
    macros = {"sites": {}}
    for path in paths:
        for site, height in re.findall(r"^SITE (\S+)\s*$.*?SIZE \S+ BY (\S+) ;", Path(path).read_text(errors="replace"), re.M | re.S):
            macros["sites"].setdefault(site, float(height))
        current = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = ["", None, None]
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin][0] = words[1]
            elif words[0] == "RECT" and pin is not None:
                x_low, x_high = float(words[1]), float(words[3])
                entry = current["pins"][pin]
                entry[1] = x_low if entry[1] is None else min(entry[1], x_low)
                entry[2] = x_high if entry[2] is None else max(entry[2], x_high)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and current is not None and words[1] in macros:
                current = None
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    """Return the parts of a DEF that the checks use, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site = match.group(1)
        x, y, count, step = (int(v) for v in match.groups()[1:])
        rows.append((site, x / units, y / units, (x + count * step) / units))
    components = {}
    for record in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for record in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", record))
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        direction = re.search(r"DIRECTION\s+(\w+)", record)
        pins[match.group(1)] = {
            "net": match.group(2),
            "layers": layers,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "direction": direction.group(1) if direction else "",
        }
    nets = {}
    for record in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", record, re.S)
        if match:
            # Read the connections alone, which stand ahead of any routing on a routed layout
            connections = match.group(2).split("+", 1)[0]
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "SPECIALNETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers}


def edge_of(pin, die):
    x_low, y_low, x_high, y_high = die
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - x_low) < 0.5:
        return "west"
    if abs(pin["x"] - x_high) < 0.5:
        return "east"
    if abs(pin["y"] - y_low) < 0.5:
        return "south"
    if abs(pin["y"] - y_high) < 0.5:
        return "north"
    return "inside"


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def check_settings(report, settings, drop_in):
    print("settings")
    if drop_in is None:
        report.check(abs(float(settings.get("OUTLINE_UTILIZATION", "0")) - UTILIZATION) < 1e-9,
                     f"starting utilization set to {settings.get('OUTLINE_UTILIZATION')}, target {UTILIZATION}")
    else:
        for name in ("DIE_AREA", "CORE_AREA"):
            own = [float(v) for v in settings.get(name, "").split()]
            outline = [float(v) for v in drop_in.get(name, "").split()]
            report.check(len(own) == 4 and own == outline,
                         f"{name} set to {settings.get(name)}, the outline taken over sets {drop_in.get(name)}")
    halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    report.check(min(halo) >= HALO_UM, f"macro halo {halo} um, target {HALO_UM} um")
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.check(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                 f"signal routing {low} to {high}, within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} and up to it")
    report.check(settings.get("SUPPLY_LAYERS", "").split() == SUPPLY_LAYERS,
                 f"supply layers {settings.get('SUPPLY_LAYERS')}, target {' '.join(SUPPLY_LAYERS)}")
    report.check(int(settings.get("SCAN_CHAINS", "0")) == sum(CHAINS.values()),
                 f"scan chains set to {settings.get('SCAN_CHAINS')}, target {sum(CHAINS.values())}")


def cell_area(layout, lef, keep):
    total = 0.0
    for component in layout["components"].values():
        master = lef[component["master"]]
        if keep(master):
            total += master["size"][0] * master["size"][1]
    return total


def core_of(layout, lef):
    rows = layout["rows"]
    height = lef["sites"][rows[0][0]]
    return (min(r[1] for r in rows), min(r[2] for r in rows), max(r[3] for r in rows), max(r[2] for r in rows) + height)


def check_outline(report, start, lef, drop_in, drop_in_utilization):
    print("outline")
    die = start["die"]
    core = core_of(start, lef)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    report.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                 f"die {width:.3f} by {height:.3f} um, aspect {aspect:.3f}, target {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    used = cell_area(start, lef, lambda m: not m["class"].startswith("CORE WELLTAP"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    if drop_in is None:
        report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * utilization:.2f}% of a {core_area:.0f} um2 core, target {100 * UTILIZATION:.0f}%")
        return

    # Hold a drop-in to the outline that it takes over, and report its utilization beside that outline's own
    outline_die = [float(v) for v in drop_in["DIE_AREA"].split()]
    outline_core = [float(v) for v in drop_in["CORE_AREA"].split()]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, outline_die)),
                 f"die {' '.join(f'{v:.3f}' for v in die)} um equals the outline taken over, {drop_in['DIE_AREA']}")
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(core, outline_core)),
                 f"core {' '.join(f'{v:.3f}' for v in core)} um equals the outline taken over, {drop_in['CORE_AREA']}")
    print(f"report: starting utilization {100 * utilization:.2f}% of a {core_area:.0f} um2 core, "
          f"against {drop_in_utilization:.2f}% for the outline's own block")


def check_macros(report, layout, lef):
    print("macros")
    core = core_of(layout, lef)
    macros = {name: c for name, c in layout["components"].items() if lef[c["master"]]["class"].startswith("BLOCK")}
    report.check(len(macros) == 10, f"{len(macros)} macros, target 10")
    boxes = {}
    for name, macro in sorted(macros.items()):
        master = lef[macro["master"]]
        width, height = master["size"]
        box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        boxes[name] = box
        orientation = MACRO_ORIENTATIONS.get(macro["orient"])
        report.check(macro["status"] in ("FIXED", "FIRM") and orientation is not None,
                     f"{name} {macro['status']} in {orientation or macro['orient']}, target fixed in R0 or MY")
        inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
        report.check(inside, f"{name} inside the core")
        signals = [p for p, entry in master["pins"].items() if entry[0] in ("INPUT", "OUTPUT") and entry[1] is not None]
        on_left = all(master["pins"][p][2] < width / 2 for p in signals)
        facing_left = on_left == (orientation != "MY")
        gap = box[0] - core[0] if facing_left else core[2] - box[2]
        report.check(gap >= 2 * HALO_UM, f"{name} has its pins toward the {'west' if facing_left else 'east'}, {gap:.2f} um from the core edge")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            apart = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if apart < 2 * HALO_UM - 1e-3:
                report.check(False, f"{first} and {second} are {apart:.2f} um apart, inside their halos")
    intruders = []
    for name, component in layout["components"].items():
        master = lef[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        width, height = master["size"]
        for macro, box in boxes.items():
            if (component["x"] < box[2] + HALO_UM - 1e-3 and component["x"] + width > box[0] - HALO_UM + 1e-3 and
                    component["y"] < box[3] + HALO_UM - 1e-3 and component["y"] + height > box[1] - HALO_UM + 1e-3):
                intruders.append(f"{name} near {macro}")
    report.check(not intruders, f"no cell within {HALO_UM} um of a macro ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")


def check_pins(report, layout):
    print("pins")
    sides = {port: edge for edge, ports in EDGES.items() for port in ports}
    wrong = []
    for name, pin in sorted(layout["pins"].items()):
        if name in SUPPLY_PORTS:
            continue
        edge = edge_of(pin, layout["die"])
        wanted = sides.get(base_name(name))
        if wanted is None:
            wrong.append(f"{name} is no port of the interface table")
        elif edge != wanted:
            wrong.append(f"{name} on the {edge} edge, target {wanted}")
        elif not pin["layers"] or not pin["layers"] <= PIN_LAYERS:
            wrong.append(f"{name} on {' '.join(sorted(pin['layers']))}, target {' '.join(sorted(PIN_LAYERS))}")
    for edge in EDGES:
        count = sum(1 for name in layout["pins"] if sides.get(base_name(name)) == edge)
        bad = sum(1 for text in wrong if f"target {edge}" in text)
        report.check(count > 0 and bad == 0, f"{count} pins on the {edge} edge, {bad} misplaced")
    report.check(not wrong, f"every pin by the interface table{': ' + wrong[0] if wrong else ''}")


class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        for net, members in layout["nets"].items():
            for instance, pin in members:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.lef[self.layout["components"][instance]["master"]]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.layout["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return self.master(instance)["pins"][pin][0]

    def driver(self, net):
        for member in self.layout["nets"].get(net, []):
            if self.direction(*member) == "OUTPUT":
                return member
        return None

    def loads(self, net):
        return [m for m in self.layout["nets"].get(net, []) if self.direction(*m) == "INPUT"]

    def signal_pins(self, instance):
        return sorted(p for p, entry in self.master(instance)["pins"].items() if entry[0] in ("INPUT", "OUTPUT"))

    def passes(self, instance):
        return self.signal_pins(instance) == ["A", "Y"]

    def inverts(self, instance):
        """Tell an inverter (INV, and the clock inverters CKINV that repair also uses) from a buffer."""
        return self.layout["components"][instance]["master"].startswith(("INV", "CKINV"))

    def is_flop(self, instance):
        pins = self.master(instance)["pins"]
        return "CLK" in pins and "GCLK" not in pins and self.master(instance)["class"] == "CORE"

    def is_scan_flop(self, instance):
        return self.is_flop(instance) and "SI" in self.master(instance)["pins"]

    def clock_root(self, instance):
        member = (instance, "CLK")
        for _ in range(64):
            driver = self.driver(self.net_of.get(member))
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if "GCLK" in self.master(driver[0])["pins"]:
                member = (driver[0], "CLK")
            elif self.passes(driver[0]):
                member = (driver[0], "A")
            else:
                return None
        return None

    def is_sync_first_stage(self, instance):
        member = (instance, "D")
        for _ in range(16):
            driver = self.driver(self.net_of.get(member))
            if driver is None or driver[0] == "PIN":
                return False
            if self.is_flop(driver[0]):
                own, other = self.clock_root(instance), self.clock_root(driver[0])
                return own is not None and other is not None and own != other
            if not self.passes(driver[0]):
                return False
            member = (driver[0], "A")
        return False

    def enable_tree(self):
        """Walk from scan_en through buffers and inverters, and sort what it reaches. An enable pin reached through
        an odd number of inverters counts among the other loads."""
        reached, others, idle = set(), [], []
        todo = [(self.layout["pins"]["scan_en"]["net"], 0)]
        while todo:
            net, inversions = todo.pop()
            for instance, pin in self.loads(net):
                if instance == "PIN":
                    others.append(pin)
                elif pin == "SE" and self.is_scan_flop(instance) and inversions % 2 == 0:
                    reached.add(instance)
                elif self.passes(instance):
                    output = self.net_of.get((instance, "Y"))
                    if output is None or not self.loads(output):
                        idle.append(instance)
                    else:
                        todo.append((output, inversions + (1 if self.inverts(instance) else 0)))
                else:
                    others.append(f"{instance}/{pin}")
        return reached, others, idle

    def follow(self, net, end_port):
        """From a net, find the one next scan input or the end port, through buffers and inverters."""
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inversions = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads(current):
                if instance == "PIN":
                    if pin == end_port:
                        found.append(("end", None, inversions))
                elif pin == "SI" and self.is_scan_flop(instance):
                    found.append(("flop", instance, inversions))
                elif self.passes(instance):
                    step = 1 if self.inverts(instance) else 0
                    todo.append((self.net_of.get((instance, "Y")), inversions + step))
        return found


def check_chains(report, layout, lef):
    print("scan chains")
    netlist = Netlist(layout, lef)
    scan_flops = {name for name in layout["components"] if netlist.is_scan_flop(name)}
    chained = set()
    lengths = defaultdict(list)
    ports = sorted((name for name in layout["pins"] if base_name(name) == "scan_in"), key=lambda n: int(n[8:-1]))
    report.check(len(ports) == sum(CHAINS.values()), f"{len(ports)} scan_in ports, target {sum(CHAINS.values())}")
    for port in ports:
        index = port[8:-1]
        end_port = f"scan_out[{index}]"
        net = layout["pins"][port]["net"]
        flops = []
        inversions = 0
        fault = ""
        while True:
            found = netlist.follow(net, end_port)
            if len(found) != 1:
                fault = f"{len(found)} ways on from {flops[-1] if flops else port}"
                break
            kind, flop, steps = found[0]
            inversions += steps
            if kind == "end":
                break
            if flop in chained or len(flops) > len(scan_flops):
                fault = f"{flop} is reached twice"
                break
            chained.add(flop)
            flops.append(flop)
            inversions += 1
            net = netlist.net_of.get((flop, "QN"))
        clocks = {netlist.clock_root(flop) for flop in flops}
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        last_sync = bool(flops) and netlist.is_sync_first_stage(flops[-1])
        report.check(not fault and flops and clock in CHAINS and inversions % 2 == 0 and not last_sync,
                     f"chain {index}: {len(flops)} flops on {clock}, scan_out {'inverts' if inversions % 2 else 'repeats'} scan_in"
                     + (f", {fault}" if fault else "") + (", ends on a synchroniser" if last_sync else ""))
        lengths[clock].append(len(flops))
    for clock, count in CHAINS.items():
        report.check(len(lengths[clock]) == count, f"{len(lengths[clock])} chains on {clock}, target {count}")
    clk = lengths["clk"]
    if clk:
        spread = (max(clk) - min(clk)) / (sum(clk) / len(clk))
        report.check(spread <= CHAIN_SPREAD, f"clk chains of {min(clk)} to {max(clk)} flops, spread {100 * spread:.1f}%, target {100 * CHAIN_SPREAD:.0f}%")
    report.check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")
    reached, others, idle = netlist.enable_tree() if "scan_en" in layout["pins"] else (set(), ["no scan_en port"], [])
    report.check(reached == scan_flops and not others and not idle,
                 f"scan_en reaches {len(reached)} of {len(scan_flops)} scan enables through its own buffers, "
                 f"with {len(others)} other loads and {len(idle)} buffers that drive nothing")
    unscanned = [name for name in layout["components"]
                 if netlist.is_flop(name) and not netlist.is_scan_flop(name)
                 and "SETN" not in netlist.master(name)["pins"] and not netlist.is_sync_first_stage(name)]
    report.check(not unscanned, f"{len(unscanned)} plain flops off the chains that are neither asynchronous nor synchroniser first stages"
                 + (f", such as {unscanned[0]}" if unscanned else ""))


def check_layers(report, layout):
    print("layers")
    report.check(set(SUPPLY_LAYERS) <= layout["supply_layers"], f"supply grid on {' '.join(sorted(layout['supply_layers']))}, with {' and '.join(SUPPLY_LAYERS)}")
    signal_on_supply = [name for name, pin in layout["pins"].items() if name not in SUPPLY_PORTS and pin["layers"] & set(SUPPLY_LAYERS)]
    report.check(not signal_on_supply, f"no signal pin on {' or '.join(SUPPLY_LAYERS)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the floorplan, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="the flow's configuration, then a derivative's settings that override it")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--drop-in", help="settings of the block whose outline this layout takes over, die and core alike")
    parser.add_argument("--drop-in-utilization", type=float, help="starting utilization of that block, in percent")
    arguments = parser.parse_args()

    report = Report()
    try:
        kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        lef_files = arguments.lef or [kit / "asap7sc7p5t_28_L_1x_220121a.lef", kit / "asap7sc7p5t_28_SL_1x_220121a.lef",
                                      kit / "asap7sc7p5t_28_R_1x_220121a.lef", kit / "fakeram7_128x64.lef"]
        print(f"reading {' '.join(arguments.settings)}, {arguments.start} and {arguments.placed}")
        lef = read_lef(lef_files)
        settings = read_settings(arguments.settings)
        drop_in = None
        if arguments.drop_in:
            if arguments.drop_in_utilization is None:
                raise ValueError("--drop-in needs --drop-in-utilization")
            drop_in = read_settings([arguments.drop_in])
            print(f"drop-in: the outline of {arguments.drop_in}, in place of the {100 * UTILIZATION:.0f}% starting utilization")
        start = read_def(arguments.start)
        placed = read_def(arguments.placed)
        check_settings(report, settings, drop_in)
        check_outline(report, start, lef, drop_in, arguments.drop_in_utilization)
        check_macros(report, placed, lef)
        check_pins(report, placed)
        check_chains(report, placed, lef)
        check_layers(report, placed)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, ZeroDivisionError) as error:
        report.check(False, f"the check could not run: {type(error).__name__} {error}")
    print(f"floorplan check: {report.faults} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
