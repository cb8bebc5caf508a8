#!/usr/bin/env python3
# Metal-only ECO patch on spare cells

import argparse
import gzip
import itertools
import os
import re
import shlex
import shutil
import subprocess
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"
SCAN_PINS = ("SI", "SE")
SUBSTITUTE_COST = 1.0
RELAX_ROUNDS = 5
MAX_FUNCTIONS = 2000
MAP_ROUNDS = 4
PROOF_ROUNDS = 4
RECTIFY_MODELS = 8
RECTIFY_LITERALS = 400
STRUCTURE_CHUNK = 400
COUNTEREXAMPLES = 48
CLASSIFY_PASSES = 3
PATCH_POINTS = 8
PATCH_CANDIDATES = 3000
PATCH_DEPTH = 14
PATCH_FANOUT_GATES = 20000
PATCH_FUNCTIONS = 2
PATCH_REFUTED = 3
PATCH_REACH = 600
PATCH_MIN_ENDPOINTS = 2
PATCH_SINGLE_DEPTH = 4


def say(text):
    print(f"eco patch: {text}", flush=True)


def fail(text):
    print(f"eco patch: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def starts_operand(token):
        return token is not None and (token in ("!", "(") or token not in ("+", "|", "*", "&", "^", ")", "'"))

    def parse_and():
        node = parse_xor()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, parse_xor())
            elif starts_operand(peek()):
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or token in ("+", "|", "*", "&", "^", ")", "'"):
            raise ValueError(f"cannot read function '{text}'")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    return tree


def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate(tree[1], values, full)
    left = evaluate(tree[1], values, full)
    right = evaluate(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def tree_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def to_verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{to_verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1], names)} {operator} {to_verilog(tree[2], names)})"


def variable_masks(count):
    full = (1 << (1 << count)) - 1
    masks = []
    for position in range(count):
        mask = 0
        for row in range(1 << count):
            if row >> position & 1:
                mask |= 1 << row
        masks.append(mask)
    return masks, full


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = cell_kind(name)
        self.directions = {}
        self.functions = {}
        self.bus_width = {}
        self.role = None
        self.sequential = None
        self.groups = None
        self.blocks = None
        self.tables = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def cell_kind(name):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)
    match = re.match(r"^(.*?)(x\d+p\d+|xp\d+|x\d+)f?$", base)
    return match.group(1) if match else base


GROUP_OPEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        types = {}
        cell = None
        pin = None
        for match in GROUP_OPEN.finditer(text):
            if match.group(1):
                group, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = cells.setdefault(argument, Cell(argument))
                    cell.sequential = cell.sequential or {}
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = argument
                elif group in ("ff", "latch") and cell is not None:
                    names = [part.strip() for part in argument.split(",")]
                    cell.sequential.update({"group": group, "state": names})
                elif group == "type" and cell is None:
                    types[argument] = {}
                elif group == "statetable" and cell is not None:
                    cell.sequential["statetable"] = True
            elif match.group(3):
                if stack:
                    group, argument = stack.pop()
                    if group == "cell":
                        cell = None
                    elif group in ("pin", "bus") and len(stack) == 2:
                        pin = None
            else:
                key, value = match.group(4), match.group(5).strip().strip('"')
                top = stack[-1] if stack else (None, None)
                if top[0] == "type" and cell is None and top[1] in types:
                    types[top[1]][key] = value
                elif cell is None:
                    continue
                elif top[0] in ("pin", "bus") and pin is not None and len(stack) == 3:
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif key == "bus_type" and value in types:
                        width = abs(int(types[value]["bit_from"]) - int(types[value]["bit_to"])) + 1
                        cell.bus_width[pin] = width
                elif top[0] in ("ff", "latch"):
                    cell.sequential[key] = value
                elif top[0] == "cell" and key == "clock_gating_integrated_cell":
                    cell.sequential["icg"] = value
    for cell in cells.values():
        classify_cell(cell)
    return cells


def classify_cell(cell):
    inputs = cell.inputs
    outputs = cell.outputs
    sequential = cell.sequential or {}
    if not outputs and not inputs:
        cell.role = "physical"
    elif "icg" in sequential:
        cell.role = "icg"
    elif "group" in sequential:
        cell.role = "register"
        classify_register(cell)
    elif outputs and all(pin in cell.functions for pin in outputs) and not cell.bus_width:
        cell.role = "gate"
        cell.trees = {pin: parse_function(cell.functions[pin]) for pin in outputs}
        for pin, tree in cell.trees.items():
            unknown = tree_variables(tree) - set(inputs)
            if unknown:
                raise ValueError(f"{cell.name} pin {pin} reads {sorted(unknown)}")
        masks, full = variable_masks(len(inputs))
        values = dict(zip(inputs, masks))
        cell.tables = {pin: evaluate(tree, values, full) for pin, tree in cell.trees.items()}
        if not inputs:
            cell.role = "tie"
            cell.constant = {pin: 1 if table else 0 for pin, table in cell.tables.items()}
        elif len(inputs) == 1 and len(outputs) == 1:
            table = cell.tables[outputs[0]]
            if table == masks[0]:
                cell.role = "buffer"
            elif table == full ^ masks[0]:
                cell.role = "inverter"
        if cell.role == "gate":
            find_symmetry(cell, masks, full)
    else:
        cell.role = "macro"


def classify_register(cell):
    sequential = cell.sequential
    state, state_inverse = sequential["state"][0], sequential["state"][1]
    cell.clock_pin = None
    clock_text = sequential.get("clocked_on") or sequential.get("enable") or ""
    clock_tree = parse_function(clock_text) if clock_text else None
    if clock_tree is not None:
        clock_pins = sorted(tree_variables(clock_tree))
        cell.clock_pin = clock_pins[0] if len(clock_pins) == 1 else None
    cell.rising = clock_tree is not None and clock_tree[0] == "var"
    cell.latch = sequential["group"] == "latch"
    cell.asynchronous = bool(sequential.get("clear") or sequential.get("preset"))
    data_text = sequential.get("next_state") or sequential.get("data_in") or ""
    data_pins = sorted(tree_variables(parse_function(data_text)) - set(SCAN_PINS)) if data_text else []
    cell.data_pin = data_pins[0] if len(data_pins) == 1 else None

    # Find whether the state holds D or its complement, with scan held off
    cell.output_inverted = {}
    stores_inverse = None
    if cell.data_pin:
        tree = parse_function(data_text)
        values = {pin: 0 for pin in tree_variables(tree)}
        values[cell.data_pin] = 1
        stores_inverse = evaluate(tree, values, 1) == 0
    for pin in cell.outputs:
        if pin not in cell.functions:
            continue
        tree = parse_function(cell.functions[pin])
        high = evaluate(tree, {state: 1, state_inverse: 0}, 1)
        if stores_inverse is not None:
            cell.output_inverted[pin] = (high == 0) != stores_inverse
    cell.plain = (cell.rising and not cell.latch and not cell.asynchronous and cell.data_pin is not None
                  and cell.clock_pin is not None)


def find_symmetry(cell, masks, full):
    inputs = cell.inputs
    trees = cell.trees

    def tables_with(order):
        values = {pin: masks[inputs.index(source)] for pin, source in zip(inputs, order)}
        return {pin: evaluate(tree, values, full) for pin, tree in trees.items()}

    # Join pins that can be swapped, pair by pair
    parent = list(range(len(inputs)))

    def root(position):
        while parent[position] != position:
            position = parent[position]
        return position

    for first, second in itertools.combinations(range(len(inputs)), 2):
        order = list(inputs)
        order[first], order[second] = order[second], order[first]
        if tables_with(order) == cell.tables:
            parent[root(second)] = root(first)
    groups = defaultdict(list)
    for position in range(len(inputs)):
        groups[root(position)].append(position)
    groups = [members for _, members in sorted(groups.items())]

    # Join groups of one size that swap as wholes
    blocks = []
    for group in groups:
        for block in blocks:
            other = block[0]
            if len(other) != len(group):
                continue
            order = list(inputs)
            for a, b in zip(other, group):
                order[a], order[b] = order[b], order[a]
            if tables_with(order) == cell.tables:
                block.append(group)
                break
        else:
            blocks.append([group])
    cell.blocks = blocks


def canonical_inputs(cell, classes):
    parts = []
    for block in cell.blocks:
        members = sorted(tuple(sorted(classes[position] for position in group)) for group in block)
        parts.append(tuple(members))
    return tuple(parts)


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\(\*.*?\*\))|(.)",
    re.S)


def escape_name(text):
    return text.replace("[", "\\[").replace("]", "\\]")


def expand_constant(text):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", text)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    value = int(digits.replace("x", "0").replace("z", "0"), base)
    return [f"1'b{value >> bit & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.group(1):
                tokens.append(("name", escape_name(match.group(1)[1:])))
            elif match.group(2):
                tokens.append(("word", match.group(2)))
            elif match.group(3):
                tokens.append(("const", match.group(3)))
            elif match.group(4):
                tokens.append(("number", match.group(4)))
            elif match.group(6):
                tokens.append(("punct", match.group(6)))
        self.tokens = tokens
        self.position = 0
        modules = 0
        while self.position < len(tokens):
            kind, value = self.take()
            if value == "module":
                modules += 1
                if modules > 1:
                    raise ValueError(f"{path}: more than one module, a flat netlist is expected")
                self.skip_to(";")
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                self.assignment()
            elif value == "endmodule":
                continue
            elif kind in ("word", "name"):
                self.instance(value)
            else:
                raise ValueError(f"{path}: unexpected '{value}'")
        del self.tokens

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def expect(self, value):
        kind, found = self.take()
        if found != value:
            raise ValueError(f"{self.path}: expected '{value}', found '{found}'")

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range_(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def declaration(self, direction):
        bits = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            bits = self.range_()
        while True:
            kind, name = self.take()
            if bits:
                self.ranges[name] = bits
            if direction in ("input", "output", "inout"):
                for bit in self.bits_of(name):
                    self.ports[bit] = direction
            if self.peek() == ",":
                self.take()
                continue
            self.expect(";")
            return

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if kind == "const":
            return expand_constant(value)
        if kind in ("word", "name"):
            if self.peek() == "[":
                self.take()
                msb = int(self.take()[1])
                if self.peek() == ":":
                    self.take()
                    lsb = int(self.take()[1])
                    self.expect("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                self.expect("]")
                return [f"{value}[{msb}]"]
            return self.bits_of(value)
        raise ValueError(f"{self.path}: cannot read connection '{value}'")

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            raise ValueError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        kind, name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# Nets by pin

class Design:
    def __init__(self, netlist, library, label):
        self.netlist = netlist
        self.library = library
        self.label = label
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pins = {}
        missing = set()
        for name, (cell_name, pins) in netlist.instances.items():
            cell = library.get(cell_name)
            if cell is None:
                missing.add(cell_name)
                continue
            connections = {}
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = f"{pin}[{width - 1 - position}]" if pin in cell.bus_width else pin
                    net = netlist.resolve(net)
                    connections[pin_bit] = net
                    direction = cell.directions.get(pin)
                    if direction == "output":
                        if net in self.drivers and not net.startswith("1'b"):
                            raise ValueError(f"{label}: net {net} has two drivers")
                        self.drivers[net] = (name, pin_bit)
                    elif direction == "input":
                        self.loads[net].append((name, pin_bit))
            self.pins[name] = connections
        if missing:
            raise ValueError(f"{label}: no Liberty cell for {', '.join(sorted(missing))}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, ("<port>", port))
            else:
                self.loads[netlist.resolve(port)].append(("<port>", port))

    def cell(self, instance):
        return self.library[self.netlist.instances[instance][0]]


# Structural classes

class Classes:
    def __init__(self):
        self.index = {}
        self.items = []

    def intern(self, item):
        number = self.index.get(item)
        if number is None:
            number = len(self.items)
            self.index[item] = number
            self.items.append(item)
        return number

    def invert(self, number):
        item = self.items[number]
        if item[0] == "inv":
            return item[1]
        return self.intern(("inv", number))

    def lookup_inverse(self, number):
        item = self.items[number]
        if item[0] == "inv":
            return item[1]
        return self.index.get(("inv", number))


UNIFORM_WORDS = 16
BIASED_WORDS = 48
PATTERNS = 64 * (UNIFORM_WORDS + BIASED_WORDS)
FULL = (1 << PATTERNS) - 1
PROOF_VARIABLES = 16
PROOF_DEPTH = 5
PROOF_CANDIDATES = 12
PROOF_MASKS = variable_masks(PROOF_VARIABLES)


# Patterns taken from the solver's counterexamples, after the random ones: leaf item -> bits
EXTRA_BITS = {}
EXTRA_COUNT = 0


def random_pattern(item):
    # Half-even words first, then words leaning to 0 or 1 by leaf, so that narrow conditions also occur
    import random
    draw = random.Random(repr(item))
    value = draw.getrandbits(64 * UNIFORM_WORDS)
    for word in range(BIASED_WORDS):
        bits = draw.getrandbits(64) & draw.getrandbits(64) & draw.getrandbits(64)
        if draw.random() < 0.5:
            bits ^= (1 << 64) - 1
        value |= bits << (64 * (UNIFORM_WORDS + word))
    if EXTRA_COUNT:
        extra = EXTRA_BITS.get(item)
        if extra is None:
            extra = draw.getrandbits(EXTRA_COUNT)
        value |= extra << (64 * (UNIFORM_WORDS + BIASED_WORDS))
    return value


def add_patterns(cases):
    # Append one pattern for each case (leaf item -> value); leaves that a case leaves open read 0 there
    global EXTRA_COUNT, PATTERNS, FULL
    for case in cases:
        for item, bit in case.items():
            EXTRA_BITS[item] = EXTRA_BITS.get(item, 0) | (int(bit) << EXTRA_COUNT)
        EXTRA_COUNT += 1
    PATTERNS = 64 * (UNIFORM_WORDS + BIASED_WORDS) + EXTRA_COUNT
    FULL = (1 << PATTERNS) - 1


class Reference:
    """Base classes that the new netlist is matched against"""

    def __init__(self, design, net_class, signature):
        self.design = design
        self.net_class = net_class
        self.known = set(net_class.values())
        self.by_signature = defaultdict(list)
        for net, value in signature.items():
            self.by_signature[value].append(net)


def gate_inputs(design, instance):
    cell = design.cell(instance)
    return [design.pins[instance].get(pin) for pin in cell.inputs]


def prove_equal(new_design, new_class, new_net, base_design, base_class, base_net):
    # Compare both cones as truth tables, cut where their classes first meet, a few gates deep
    variables = {}
    masks, full = PROOF_MASKS

    def variable(number):
        if number not in variables:
            if len(variables) == PROOF_VARIABLES:
                raise OverflowError
            variables[number] = masks[len(variables)]
        return variables[number]

    def driver_gate(design, net):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "<port>":
            return None
        cell = design.cell(driver[0])
        return driver if cell.role in ("gate", "buffer", "inverter") else None

    def cone(design, net_class, net, depth, found):
        found.add(net_class.get(net))
        driver = driver_gate(design, net)
        if depth and driver:
            for input_net in gate_inputs(design, driver[0]):
                if input_net is not None:
                    cone(design, net_class, input_net, depth - 1, found)
        return found

    def table(design, net_class, net, depth, common, top):
        number = net_class.get(net)
        driver = driver_gate(design, net)
        if number is None:
            raise OverflowError
        if driver is None or depth == 0 or (number in common and not top):
            return variable(number)
        instance, pin = driver
        cell = design.cell(instance)
        values = {}
        for input_pin, input_net in zip(cell.inputs, gate_inputs(design, instance)):
            if input_net is None:
                raise OverflowError
            values[input_pin] = table(design, net_class, input_net, depth - 1, common, False)
        return evaluate(cell.trees[pin], values, full)

    try:
        common = cone(new_design, new_class, new_net, PROOF_DEPTH, set()) & \
            cone(base_design, base_class, base_net, PROOF_DEPTH, set())
        left = table(new_design, new_class, new_net, PROOF_DEPTH, common, True)
        right = table(base_design, base_class, base_net, PROOF_DEPTH, common, True)
    except (OverflowError, KeyError):
        return False
    return left == right


def ranked(design, candidates, instance, cell):
    # Try the driver of the same name first, then drivers of the same kind
    def rank(net):
        driver = design.drivers[net][0]
        if driver == instance:
            return 0
        if driver != "<port>" and design.cell(driver).kind == cell.kind:
            return 1
        return 2
    return sorted(candidates, key=rank)[:PROOF_CANDIDATES]


def classify(design, classes, reference=None):
    net_class = {}
    signature = {}
    representative = {}
    proved = [0]
    own_signature = defaultdict(list)
    zero = classes.intern(("const", 0))
    one = classes.intern(("const", 1))
    open_pin = classes.intern(("open",))

    def leaf(net):
        if net == "1'b0":
            return zero, 0
        if net == "1'b1":
            return one, FULL
        driver = design.drivers.get(net)
        if driver is None:
            item = ("undriven", net)
            return classes.intern(item), random_pattern(item)
        instance, pin = driver
        if instance == "<port>":
            item = ("port", pin)
            return classes.intern(item), random_pattern(item)
        cell = design.cell(instance)
        if cell.role == "tie":
            return (one, FULL) if cell.constant[pin] else (zero, 0)
        if cell.role == "register":
            state = ("reg", instance)
            if cell.output_inverted.get(pin) is None:
                item = ("regpin", instance, pin)
                return classes.intern(item), random_pattern(item)
            number = classes.intern(state)
            if cell.output_inverted[pin]:
                return classes.invert(number), FULL ^ random_pattern(state)
            return number, random_pattern(state)
        if cell.role in ("icg", "macro"):
            item = (cell.role, instance, pin)
            return classes.intern(item), random_pattern(item)
        return None

    def combine(net):
        instance, pin = design.drivers[net]
        cell = design.cell(instance)
        nets = gate_inputs(design, instance)
        inputs = [open_pin if n is None else net_class[n] for n in nets]
        values = {p: (0 if n is None else signature[n]) for p, n in zip(cell.inputs, nets)}
        if cell.role == "buffer":
            return inputs[0], values[cell.inputs[0]]
        if cell.role == "inverter":
            value = FULL ^ values[cell.inputs[0]]
            number = classes.invert(inputs[0])
        else:
            value = evaluate(cell.trees[pin], values, FULL)
            number = classes.intern((cell.kind, pin, canonical_inputs(cell, inputs)))
        if reference is not None and number not in reference.known:
            net_class[net] = number
            for candidate in ranked(reference.design, reference.by_signature.get(value, []), instance, cell):
                if prove_equal(design, net_class, net, reference.design, reference.net_class, candidate):
                    number = reference.net_class[candidate]
                    proved[0] += 1
                    break
        elif reference is None:
            seen = own_signature[value]
            if seen and all(net_class[other] != number for other in seen):
                net_class[net] = number
                for candidate in ranked(design, seen, instance, cell):
                    if prove_equal(design, net_class, net, design, net_class, candidate):
                        number = net_class[candidate]
                        proved[0] += 1
                        break
            seen.append(net)
        representative.setdefault(number, (instance, pin))
        return number, value

    expanded = set()
    for start in list(design.drivers):
        if start in net_class:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in net_class and net in signature:
                stack.pop()
                continue
            known = leaf(net)
            if known is not None:
                net_class[net], signature[net] = known
                stack.pop()
                continue
            pending = [n for n in gate_inputs(design, design.drivers[net][0])
                       if n is not None and n not in signature]
            if pending and net not in expanded:
                expanded.add(net)
                stack.extend(pending)
                continue
            for loop_net in pending:
                item = ("loop", loop_net)
                net_class[loop_net], signature[loop_net] = classes.intern(item), random_pattern(item)
            net_class[net], signature[net] = combine(net)
            stack.pop()
    return net_class, signature, representative, proved[0]


def endpoints(design, net_class, signature, classes):
    found = {}
    values = {}
    for instance, connections in design.pins.items():
        if instance.startswith(SPARE_PREFIX):
            continue
        cell = design.cell(instance)
        if cell.role == "register":
            pins = [pin for pin in cell.inputs if pin not in SCAN_PINS]
        elif cell.role in ("icg", "macro"):
            pins = [pin for pin, direction in cell.directions.items() if direction == "input"]
            if cell.role == "macro":
                pins = [bit for bit in connections if bit.split("[")[0] in pins]
        else:
            continue
        for pin in pins:
            net = connections.get(pin)
            found[(instance, pin)] = net_class.get(net) if net else classes.intern(("open",))
            values[(instance, pin)] = signature.get(net)
    for port, direction in design.netlist.ports.items():
        if direction == "output":
            net = design.netlist.resolve(port)
            found[("<port>", port)] = net_class.get(net, classes.intern(("undriven", net)))
            values[("<port>", port)] = signature.get(net)
    return found, values


def fresh_nets(design, net_class, known):
    # Mark the nets whose cone reaches a leaf that the base lacks, such as a new register
    fresh = {}
    expanded = set()
    for start in design.drivers:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in fresh:
                stack.pop()
                continue
            driver = design.drivers.get(net)
            cell = design.cell(driver[0]) if driver and driver[0] != "<port>" else None
            if cell is None or cell.role not in ("gate", "buffer", "inverter"):
                fresh[net] = net_class.get(net) not in known
                stack.pop()
                continue
            inputs = [n for n in gate_inputs(design, driver[0]) if n is not None]
            pending = [n for n in inputs if n not in fresh]
            if pending and net not in expanded:
                expanded.add(net)
                stack.extend(pending)
                continue
            fresh[net] = any(fresh.get(n, False) for n in inputs)
            stack.pop()
    return fresh


def endpoint_fresh(design, key, fresh):
    instance, pin = key
    net = design.netlist.resolve(pin) if instance == "<port>" else design.pins[instance].get(pin)
    return fresh.get(net, False)


def describe(classes, number, depth=3):
    if number is None:
        return "none"
    item = classes.items[number]
    if depth == 0:
        return f"#{number}"

    def show(part):
        if isinstance(part, tuple):
            return "(" + " ".join(show(member) for member in part) + ")"
        if isinstance(part, int) and item[0] != "const":
            return describe(classes, part, depth - 1)
        return str(part)

    return f"{item[0]}" + show(tuple(item[1:]))


def leaf_item(design, net):
    # The class item of a leaf of the logic cones, None for a gate's output, "const" for a constant
    if net is None or net in ("1'b0", "1'b1"):
        return "const"
    driver = design.drivers.get(net)
    if driver is None:
        return ("undriven", net)
    instance, pin = driver
    if instance in ("<port>", "<patch>"):
        return ("port", pin) if instance == "<port>" else "const"
    cell = design.cell(instance)
    if cell.role == "tie":
        return "const"
    if cell.role == "register":
        if cell.output_inverted.get(pin) is None:
            return ("regpin", instance, pin)
        return ("reg", instance)
    if cell.role in ("icg", "macro"):
        return (cell.role, instance, pin)
    return None


def cone_leaves(design, net, found=None):
    # Leaf items of a net's cone
    found = set() if found is None else found
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        item = leaf_item(design, current)
        if item is not None:
            if item != "const":
                found.add(item)
            continue
        for input_net in gate_inputs(design, design.drivers[current][0]):
            stack.append(input_net)
    return found


def combinational(design, instance):
    return instance in design.pins and design.cell(instance).role in ("gate", "buffer", "inverter")


def gate_order(design):
    # Rank of every combinational gate, each after the gates that drive it
    waiting = {}
    loads = defaultdict(list)
    for instance in design.pins:
        if not combinational(design, instance):
            continue
        drivers = set()
        for net in gate_inputs(design, instance):
            driver = design.drivers.get(net) if net is not None else None
            if driver and combinational(design, driver[0]):
                drivers.add(driver[0])
        waiting[instance] = len(drivers)
        for driver in drivers:
            loads[driver].append(instance)
    ready = sorted(instance for instance, count in waiting.items() if count == 0)
    order = {}
    while ready:
        instance = ready.pop()
        order[instance] = len(order)
        for load in loads[instance]:
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    return order


def endpoint_key(design, instance, pin):
    # The endpoint that a load pin is, or None for a gate input, a scan pin or a spare
    if instance == "<port>":
        return ("<port>", pin)
    if instance.startswith(SPARE_PREFIX):
        return None
    cell = design.cell(instance)
    if cell.role == "register":
        return None if pin in SCAN_PINS else (instance, pin)
    if cell.role in ("icg", "macro"):
        return (instance, pin)
    return None


def forward(design, order, signature, forced, limit):
    # Simulate the fan-out of forced gate input pins; returns the changed nets and endpoints, or None past limit gates
    import heapq
    forcing = defaultdict(dict)
    moved_points = {}
    heap = []
    for (instance, pin), value in forced.items():
        if instance in order:
            forcing[instance][pin] = value
        else:
            moved_points[endpoint_key(design, instance, pin)] = value
    queued = set(forcing)
    for instance in forcing:
        heapq.heappush(heap, (order[instance], instance))
    values = {}
    evaluated = 0
    while heap:
        _, instance = heapq.heappop(heap)
        evaluated += 1
        if evaluated > limit:
            return None
        cell = design.cell(instance)
        inputs = {}
        for pin, net in zip(cell.inputs, gate_inputs(design, instance)):
            if pin in forcing.get(instance, {}):
                inputs[pin] = forcing[instance][pin]
            else:
                inputs[pin] = 0 if net is None else values.get(net, signature.get(net, 0))
        for pin in cell.outputs:
            net = design.pins[instance].get(pin)
            if net is None:
                continue
            if cell.role == "buffer":
                value = inputs[cell.inputs[0]]
            elif cell.role == "inverter":
                value = FULL ^ inputs[cell.inputs[0]]
            else:
                value = evaluate(cell.trees[pin], inputs, FULL)
            if value == values.get(net, signature.get(net)):
                continue
            values[net] = value
            for load, load_pin in design.loads.get(net, []):
                if load in order:
                    if load not in queued:
                        queued.add(load)
                        heapq.heappush(heap, (order[load], load))
                else:
                    key = endpoint_key(design, load, load_pin)
                    if key is not None:
                        moved_points[key] = value
    return values, moved_points


def fanout_endpoints(design, order, pins):
    # Every endpoint that the given gate input pins reach through combinational gates
    found = set()
    seen = set()
    stack = []
    for instance, pin in pins:
        if instance in order:
            stack.append(instance)
        else:
            key = endpoint_key(design, instance, pin)
            if key is not None:
                found.add(key)
    while stack:
        instance = stack.pop()
        if instance in seen:
            continue
        seen.add(instance)
        for pin in design.cell(instance).outputs:
            net = design.pins[instance].get(pin)
            for load, load_pin in design.loads.get(net, []) if net else []:
                if load in order:
                    stack.append(load)
                else:
                    key = endpoint_key(design, load, load_pin)
                    if key is not None:
                        found.add(key)
    return found, seen


class PatchedView:
    """The base netlist with some gate input pins moved onto patch nets, as the solver reads it"""

    def __init__(self, base, label, moves, tainted):
        self.net_class = {net: number for net, number in base.net_class.items() if net not in tainted}
        self.netlist = base.netlist
        self.library = base.library
        self.label = label
        self.loads = base.loads
        self.drivers = dict(base.drivers)
        self.pins = dict(base.pins)
        self.patch_terms = {}
        for index, ((instance, pin), term) in enumerate(moves):
            net = f"<patch{index}>"
            self.pins[instance] = dict(self.pins[instance])
            self.pins[instance][pin] = net
            self.drivers[net] = ("<patch>", net)
            self.patch_terms[net] = term

    def cell(self, instance):
        return self.library[self.netlist.instances[instance][0]]


# Proof of the patch

class Prover:
    """Writes cones of both netlists as one SMT problem and asks a solver whether claimed nets are equal"""

    def __init__(self, classes, command, timeout_ms):
        self.classes = classes
        self.command = command
        self.timeout_ms = timeout_ms
        self.lines = []
        self.names = {}
        self.variables = {}
        self.sent = 0
        self.process = None
        self.counts = defaultdict(int)

    def variable(self, number):
        name = self.variables.get(number)
        if name is None:
            name = f"v{number}"
            self.variables[number] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def leaf(self, design, net):
        # Leaves carry the classes that the extractor gave them, so that both netlists share their variables
        if net is None or net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        driver = design.drivers.get(net)
        if driver is None:
            return self.variable(self.classes.intern(("undriven", net)))
        instance, pin = driver
        if instance == "<port>":
            return self.variable(self.classes.intern(("port", pin)))
        if instance == "<patch>":
            return design.patch_terms[net]
        cell = design.cell(instance)
        if cell.role == "tie":
            return "true" if cell.constant[pin] else "false"
        if cell.role == "register":
            if cell.output_inverted.get(pin) is None:
                return self.variable(self.classes.intern(("regpin", instance, pin)))
            state = self.variable(self.classes.intern(("reg", instance)))
            return f"(not {state})" if cell.output_inverted[pin] else state
        if cell.role in ("icg", "macro"):
            return self.variable(self.classes.intern((cell.role, instance, pin)))
        return None

    def tree(self, tree, terms):
        kind = tree[0]
        if kind == "var":
            return terms[tree[1]]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.tree(tree[1], terms)})"
        return f"({kind} {self.tree(tree[1], terms)} {self.tree(tree[2], terms)})"

    def define(self, term):
        name = f"t{len(self.lines)}"
        self.lines.append(f"(declare-const {name} Bool)")
        self.lines.append(f"(assert (= {name} {term}))")
        return name

    def net(self, design, net):
        # Define every gate of the cone once, leaves first, without recursion. Nets of one class share one term,
        # in both netlists, since a class stands only for structure or a proof.
        key = (design.label, net)
        if key in self.names:
            return self.names[key]
        net_class = getattr(design, "net_class", {})
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if (design.label, current) in self.names:
                stack.pop()
                continue
            number = net_class.get(current)
            if number is not None and ("class", number) in self.names:
                self.names[(design.label, current)] = self.names[("class", number)]
                stack.pop()
                continue
            term = self.leaf(design, current)
            if term is not None:
                self.names[(design.label, current)] = term
                if number is not None:
                    self.names[("class", number)] = term
                stack.pop()
                continue
            instance, pin = design.drivers[current]
            cell = design.cell(instance)
            inputs = gate_inputs(design, instance)
            pending = [n for n in inputs if n is not None and (design.label, n) not in self.names]
            if pending:
                if current in open_nets:
                    raise RecursionError(f"loop through {current}")
                open_nets.add(current)
                stack.extend(pending)
                continue
            terms = {p: ("false" if n is None else self.names[(design.label, n)]) for p, n in zip(cell.inputs, inputs)}
            if cell.role == "buffer":
                term = terms[cell.inputs[0]]
            elif cell.role == "inverter":
                term = self.define(f"(not {terms[cell.inputs[0]]})")
            else:
                term = self.define(self.tree(cell.trees[pin], terms))
            self.names[(design.label, current)] = term
            if number is not None:
                self.names[("class", number)] = term
            open_nets.discard(current)
            stack.pop()
        return self.names[key]

    def check(self, claims):
        # Each claim is (label, left term, right term); a claim stands only where the solver answers unsat
        if not claims:
            return {}
        if self.process is None:
            self.process = subprocess.Popen(self.command + ["-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, text=True)
            self.process.stdin.write(f"(set-logic QF_UF)\n(set-option :timeout {self.timeout_ms})\n")
        script = self.lines[self.sent:]
        self.sent = len(self.lines)
        for _, left, right in claims:
            script += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
        self.process.stdin.write("\n".join(script) + "\n")
        self.process.stdin.flush()
        answers = {}
        for label, _, _ in claims:
            answer = self.process.stdout.readline().strip()
            if answer not in ("sat", "unsat", "unknown"):
                fail(f"the solver answered '{answer or 'nothing'}' to a claim on {label}")
            answers[label] = answer
            self.counts[answer] += 1
        return answers

    def counterexample(self, left, right, items):
        # Leaf values of a case where left and right differ, or None
        names = {self.variable(self.classes.intern(item)): item for item in items}
        self.check([(("start",), "true", "true")])
        script = self.lines[self.sent:] + ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)"]
        self.sent = len(self.lines)
        self.process.stdin.write("\n".join(script) + "\n")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        case = None
        if answer == "sat" and names:
            self.process.stdin.write(f"(get-value ({' '.join(names)}))\n")
            self.process.stdin.flush()
            text = ""
            while True:
                text += self.process.stdout.readline()
                if text.count("(") == text.count(")") and text.strip():
                    break
            values = dict(re.findall(r"\((\w+) (true|false)\)", text))
            if len(values) != len(names):
                fail(f"the solver gave {len(values)} values for {len(names)} leaves")
            case = {item: values[name] == "true" for name, item in names.items()}
        self.process.stdin.write("(pop 1)\n")
        self.process.stdin.flush()
        return case

    def models(self, condition, names, count):
        # Values of the named terms in up to count different cases where the condition holds
        found = []
        if self.process is None:
            self.check([(("start",), "true", "true")])
        script = self.lines[self.sent:] + ["(push 1)", f"(assert {condition})"]
        self.sent = len(self.lines)
        self.process.stdin.write("\n".join(script) + "\n")
        for _ in range(count):
            self.process.stdin.write("(check-sat)\n")
            self.process.stdin.flush()
            answer = self.process.stdout.readline().strip()
            if answer != "sat":
                break
            self.process.stdin.write(f"(get-value ({' '.join(names)}))\n")
            self.process.stdin.flush()
            text = ""
            while True:
                text += self.process.stdout.readline()
                if text.count("(") == text.count(")") and text.strip():
                    break
            values = dict(re.findall(r"\((\w+) (true|false)\)", text))
            if len(values) != len(names):
                fail(f"the solver gave {len(values)} values for {len(names)} terms")
            found.append({name: values[name] == "true" for name in names})
            literals = [name if values[name] == "true" else f"(not {name})" for name in names]
            self.process.stdin.write(f"(assert (not (and {' '.join(literals)})))\n")
        self.process.stdin.write("(pop 1)\n")
        self.process.stdin.flush()
        return found

    def close(self):
        if self.process is not None:
            self.process.stdin.close()
            self.process.wait()


# Layout places

def read_def(path):
    places = {}
    ports = {}
    micron = 1000.0
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                micron = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                if section == "pins":
                    break
                section = None
            elif section == "components":
                pending += line
                if ";" not in line:
                    continue
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
                if match:
                    places[match.group(1)] = (int(match.group(3)) / micron, int(match.group(4)) / micron)
                pending = ""
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    current = match.group(1)
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    ports[current] = (int(match.group(1)) / micron, int(match.group(2)) / micron)
    return places, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Command line

def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO patch on spare cells")
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--map-command")
    parser.add_argument("--inserted-port", action="append", default=None,
                        help="output port that the layout added or rewired (default scan_out), never patched")
    parser.add_argument("--solver", default="z3", help="SMT solver command that reads SMT-LIB from standard input")
    parser.add_argument("--proof-timeout", type=float, default=300.0, help="seconds the solver may take a claim")
    parser.add_argument("--structure-timeout", type=float, default=20.0,
                        help="seconds the solver may take to prove an endpoint that differs in structure only")
    parser.add_argument("--endpoints-only", action="store_true",
                        help="mend each changed endpoint alone, without patch points inside the logic")
    parser.add_argument("--strict", action="store_true",
                        help="also patch endpoints that differ in structure only")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    for name in os.listdir(arguments.work):
        if re.match(r"proof_\d+\.txt$", name):
            os.remove(os.path.join(arguments.work, name))
    if not shutil.which(shlex.split(arguments.solver)[0]):
        fail(f"no solver '{arguments.solver}' on the path, and an unproved patch is never written")

    say(f"reading {len(arguments.liberty)} Liberty files")
    library = read_liberty(arguments.liberty)
    say(f"reading {arguments.base_netlist} and {arguments.new_netlist}")
    base = Design(Netlist(arguments.base_netlist), library, "base")
    new = Design(Netlist(arguments.new_netlist), library, "new")
    say(f"reading {arguments.base_def}")
    places, port_places = read_def(arguments.base_def)
    unplaced = [name for name in base.pins if name not in places]
    if unplaced:
        fail(f"{len(unplaced)} base instances have no place in the DEF, such as {unplaced[0]}")

    # Classes of both netlists. Endpoints that differ in structure only are proved equal to the base; each that the
    # solver shows to differ gives its case as a new pattern, and the netlists are classed again.
    inserted = arguments.inserted_port or ["scan_out"]
    proved_same = set()
    given_up = set()

    def endpoint_net_of(design, key):
        instance, pin = key
        return design.netlist.resolve(pin) if instance == "<port>" else design.pins[instance].get(pin)

    for classify_pass in range(1, CLASSIFY_PASSES + 1):
        classes = Classes()
        base_class, base_signature, _, _ = classify(base, classes)
        reference = Reference(base, base_class, base_signature)
        new_class, new_signature, representative, proved = classify(new, classes, reference)
        base.net_class, new.net_class = base_class, new_class
        say(f"pass {classify_pass}: {PATTERNS} patterns, {proved} new nets proved equal to base nets of another structure")
        base_points, base_values = endpoints(base, base_class, base_signature, classes)
        new_points, new_values = endpoints(new, new_class, new_signature, classes)
        say(f"classes: {len(classes.items)}, endpoints: {len(base_points)} base, {len(new_points)} new")

        base_registers = {n for n in base.pins if base.cell(n).role == "register" and not n.startswith(SPARE_PREFIX)}
        new_registers = {n for n in new.pins if new.cell(n).role == "register"}
        added_registers = sorted(new_registers - base_registers)
        removed_registers = sorted(base_registers - new_registers)
        changed = sorted(key for key, number in new_points.items()
                         if (key not in base_points or base_points[key] != number)
                         and not (key[0] == "<port>" and key[1].split("[")[0] in inserted))
        fresh = fresh_nets(new, new_class, reference.known)
        unproven = [key for key in changed if key in base_points and base_values[key] == new_values[key]
                    and not endpoint_fresh(new, key, fresh)]
        if arguments.strict:
            break
        todo = [key for key in unproven if key not in proved_same and key not in given_up]
        if not todo:
            break

        # Prove the structure-only endpoints in chunks, each with a solver of its own
        say(f"proving {len(todo)} endpoints that differ from the base in structure only")
        cases = []
        undecided = []
        differ = 0
        for first in range(0, len(todo), STRUCTURE_CHUNK):
            chunk = todo[first:first + STRUCTURE_CHUNK]
            checker = Prover(classes, shlex.split(arguments.solver), int(arguments.structure_timeout * 1000))
            claims = [(("structure", key), checker.net(new, endpoint_net_of(new, key)),
                       checker.net(base, endpoint_net_of(base, key))) for key in chunk]
            answers = checker.check(claims)
            for (label, left, right) in claims:
                key = label[1]
                if answers[label] == "unsat":
                    proved_same.add(key)
                elif answers[label] == "sat":
                    differ += 1
                    if len(cases) < COUNTEREXAMPLES:
                        items = cone_leaves(new, endpoint_net_of(new, key)) | cone_leaves(base, endpoint_net_of(base, key))
                        cases.append(checker.counterexample(left, right, items))
                else:
                    undecided.append(key)
                    given_up.add(key)
            checker.close()
            say(f"  {min(first + STRUCTURE_CHUNK, len(todo))} of {len(todo)}: {differ} differ, "
                f"{len(undecided)} undecided")
        if not cases:
            break
        add_patterns(cases)
        say(f"{differ} endpoints differ on cases that no random pattern hit; classing again with {len(cases)} "
            f"of their cases as patterns")
    else:
        fail(f"endpoints still differ on new cases after {CLASSIFY_PASSES} passes")

    # Endpoints that the solver could not decide stay as they are, equal to the base on every pattern, and only the
    # sign-off's equivalence check proves them
    undecided = [key for key in unproven if key not in proved_same]
    with open(os.path.join(arguments.work, "undecided.txt"), "w") as handle:
        for key in undecided:
            handle.write(f"{key[0]} {key[1]}\n")
    if undecided:
        say(f"WARNING: {len(undecided)} endpoints differ in structure only, equal to the base on all {PATTERNS} "
            f"patterns, and undecided by the solver in {arguments.structure_timeout:g} s; they stay as they are and "
            f"only the sign-off's equivalence check proves them (see undecided.txt)")
    if unproven and not arguments.strict:
        say(f"{len(unproven) - len(undecided)} endpoints differ in structure only, proved equal to the base, and "
            f"stay as they are (see unproven.txt; --strict patches them too)")
        changed = [key for key in changed if key not in set(unproven)]
    with open(os.path.join(arguments.work, "unproven.txt"), "w") as handle:
        for key in unproven:
            handle.write(f"{key[0]} {key[1]}\n")
    changed_existing = [key for key in changed if key[0] not in added_registers]
    with open(os.path.join(arguments.work, "changed.txt"), "w") as handle:
        for key in changed:
            handle.write(f"{key[0]} {key[1]}\n")
    say(f"changed endpoints: {len(changed_existing)}, new registers: {len(added_registers)}, "
        f"removed registers: {len(removed_registers)}")

    for key in changed_existing:
        instance, pin = key
        if instance != "<port>" and new.cell(instance).role == "register" and pin == new.cell(instance).clock_pin:
            fail(f"the clock of {instance} changed, which a metal-only patch cannot serve")

    # Base nets by class, constants and spare ties aside
    zero = classes.intern(("const", 0))
    one = classes.intern(("const", 1))
    base_nets = defaultdict(list)
    for net, number in base_class.items():
        if number not in (zero, one) and not net.startswith(SPARE_PREFIX) and net in base.drivers:
            base_nets[number].append(net)

    # Leaves of the new registers
    flop_leaf = {}
    register_problem = {}
    clock_class = classes.index.get(("port", "clk"))
    for register in added_registers:
        cell = new.cell(register)
        clock_net = new.pins[register].get(cell.clock_pin) if cell.clock_pin else None
        if not cell.plain:
            register_problem[register] = "asynchronous set or reset" if cell.asynchronous else \
                "latch" if cell.latch else "not a rising-edge flop"
        elif new_class.get(clock_net) != clock_class:
            register_problem[register] = "not clocked by the ungated clk"
        flop_leaf[classes.invert(classes.intern(("reg", register)))] = register

    # Patch points: gate input pins, all fed by one base net, that can take a new function so that every endpoint
    # they reach gets the changed netlist's function. A change that enters the logic at a few internal nets then
    # costs a few gates, whatever the number of endpoints behind them.
    sys.setrecursionlimit(100000)
    prover = Prover(classes, shlex.split(arguments.solver), int(arguments.proof_timeout * 1000))
    order = gate_order(base)
    current = dict(base_signature)
    current_points = dict(base_values)
    remaining = {key for key in changed_existing if key in base_points and new_values.get(key) is not None}

    def build_cost(number, limit=60):
        # Functions that building a class from the changed netlist would add, counted up to a limit
        found = set()
        stack = [number]
        while stack and len(found) < limit:
            current_class = stack.pop()
            if current_class in (zero, one) or current_class in base_nets or current_class in flop_leaf \
                    or current_class in found:
                continue
            found.add(current_class)
            item = classes.items[current_class]
            inverse = classes.lookup_inverse(current_class)
            if inverse is not None and (inverse in base_nets or inverse in flop_leaf):
                continue
            if item[0] == "inv":
                stack.append(item[1])
            elif current_class in representative:
                instance, pin = representative[current_class]
                stack.extend(new_class[input_net] for input_net in gate_inputs(new, instance) if input_net is not None)
        return len(found)

    def patch_candidates():
        # Base nets in the fan-in of the endpoints still to mend, with the loads that lead toward them
        reach = defaultdict(set)
        depth_of = {}
        cone_gates = set()
        for key in sorted(remaining):
            start = endpoint_net_of(base, key)
            frontier = [(start, 0)]
            seen = {start}
            while frontier:
                net, depth = frontier.pop()
                reach[net].add(key)
                depth_of[net] = min(depth, depth_of.get(net, depth))
                driver = base.drivers.get(net)
                if not driver or not combinational(base, driver[0]) or depth >= PATCH_DEPTH:
                    continue
                cone_gates.add(driver[0])
                for input_net in gate_inputs(base, driver[0]):
                    if input_net is not None and input_net not in seen:
                        seen.add(input_net)
                        frontier.append((input_net, depth + 1))
        found = []
        for net, keys in reach.items():
            if net in ("1'b0", "1'b1") or net not in base.drivers or net.startswith(SPARE_PREFIX):
                continue
            pins = tuple(sorted((instance, pin) for instance, pin in base.loads.get(net, [])
                                if instance in cone_gates or endpoint_key(base, instance, pin) in remaining))
            if pins and (len(keys) >= PATCH_MIN_ENDPOINTS or depth_of[net] <= PATCH_SINGLE_DEPTH):
                found.append((len(keys), depth_of[net], net, pins))
        # Deep points first where they serve several endpoints; for one endpoint, the nearest first
        found.sort(key=lambda item: (-item[0], item[1] if item[0] < PATCH_MIN_ENDPOINTS else -item[1], item[2]))
        return found[:PATCH_CANDIDATES]

    def judge(pins):
        # Required value of the pins on each pattern, from both forced values, and the endpoints that it mends
        low = forward(base, order, current, {pin: 0 for pin in pins}, PATCH_FANOUT_GATES)
        high = forward(base, order, current, {pin: FULL for pin in pins}, PATCH_FANOUT_GATES)
        if low is None or high is None:
            return None
        allow_low = allow_high = FULL
        mended = []
        for key in set(low[1]) | set(high[1]):
            target = new_values.get(key, current_points.get(key))
            if target is None:
                continue
            at_low = FULL ^ (low[1].get(key, current_points.get(key)) ^ target)
            at_high = FULL ^ (high[1].get(key, current_points.get(key)) ^ target)
            if key in remaining:
                if at_low | at_high != FULL:
                    continue
                mended.append(key)
            allow_low &= at_low
            allow_high &= at_high
        if not mended or allow_low | allow_high != FULL:
            return None
        care = allow_low ^ allow_high
        return sorted(mended), care, allow_high & care

    def functions_for(care, required, limit, constants_only=False):
        # Nets of the changed netlist, or their complements, that give the required value wherever it matters
        options = []
        if required == 0:
            options.append((0, ("const", 0), None, False))
        if required == care:
            options.append((0, ("const", 1), None, False))
        if constants_only:
            return options
        for net, value in new_signature.items():
            if net in ("1'b0", "1'b1") or net not in new.drivers:
                continue
            if (value ^ required) & care == 0:
                options.append((build_cost(new_class[net]), ("net", net), new_class[net], False))
            elif (value ^ required ^ FULL) & care == 0:
                options.append((build_cost(new_class[net]) + 1, ("inverse", net), new_class[net], True))
        options.sort(key=lambda option: (option[0], repr(option[1])))
        return options[:limit]

    def option_term(option):
        function = option[1]
        if function[0] == "const":
            return "true" if function[1] else "false"
        term = prover.net(new, function[1])
        return f"(not {term})" if function[0] == "inverse" else term

    def prove_point(pins, option, accepted):
        # Every endpoint that the moved pins reach, with the points accepted before, equals the changed netlist's
        moves = [(pin, option_term(point["options"][0])) for point in accepted for pin in point["pins"]]
        moves += [(pin, option_term(option)) for pin in pins]
        reached = set()
        tainted_nets = set()
        for point_pins in [point["pins"] for point in accepted] + [pins]:
            found, gates_reached = fanout_endpoints(base, order, point_pins)
            if point_pins is pins and len(found) > PATCH_REACH:
                return len(found), [("reach", len(found))]
            reached |= found
            for gate in gates_reached:
                tainted_nets.update(net for pin, net in base.pins[gate].items() if pin in base.cell(gate).outputs)
        view = PatchedView(base, f"search{len(accepted)}_{id(option)}", moves, tainted_nets)
        claims = []
        for key in sorted(reached):
            if (key[0] != "<port>" and key[0] not in new.pins) or \
                    (key[0] == "<port>" and key[1].split("[")[0] in inserted):
                continue
            claims.append((("search", key), prover.net(view, endpoint_net_of(view, key)),
                           prover.net(new, endpoint_net_of(new, key))))
        answers = prover.check(claims)
        failed = [label for label, answer in answers.items() if answer != "unsat"]
        return len(claims), failed

    patch_points = []
    rejected = set()
    if remaining and not arguments.endpoints_only:
        say(f"searching patch points for {len(remaining)} changed endpoints")
    while remaining and not arguments.endpoints_only and len(patch_points) < PATCH_POINTS:
        best = None
        # A point that mends one endpoint alone must be a constant, which costs no gate; else the endpoint is
        # mended on its own base net
        for count, depth, net, pins in patch_candidates():
            if best is not None and count <= len(best[1][0]):
                break
            if (net, pins) in rejected:
                continue
            judged = judge(pins)
            if judged is None:
                continue
            options = functions_for(judged[1], judged[2], PATCH_FUNCTIONS,
                                    constants_only=len(judged[0]) < PATCH_MIN_ENDPOINTS)
            if options and (best is None or len(judged[0]) > len(best[1][0])):
                best = ((net, pins), judged, options)
        if best is None or len(rejected) >= PATCH_REFUTED:
            break
        (net, pins), (mended, care, required), options = best

        # Take the cheapest function that the solver proves at every endpoint behind the pins
        chosen = None
        for option in options:
            count, failed = prove_point(pins, option, patch_points)
            if not failed:
                chosen = option
                break
            if failed[0][0] == "reach":
                say(f"patch point at {len(pins)} loads of {net} reaches {count} endpoints, over {PATCH_REACH}; "
                    f"not tried")
                break
            say(f"patch point at {len(pins)} loads of {net}: {option[1][0]} {option[1][1]} refuted at "
                f"{len(failed)} of {count} endpoints")
        if chosen is None:
            rejected.add((net, pins))
            continue
        options = [chosen]
        if chosen[1][0] == "const":
            value = FULL if chosen[1][1] else 0
        else:
            value = new_signature[chosen[1][1]] ^ (FULL if chosen[3] else 0)
        applied = forward(base, order, current, {pin: value for pin in pins}, PATCH_FANOUT_GATES * 4)
        if applied is None:
            break
        current.update(applied[0])
        current_points.update(applied[1])
        reached = fanout_endpoints(base, order, pins)[0]
        fixed = sorted(key for key in remaining if key in reached and current_points.get(key) == new_values.get(key))
        remaining -= set(fixed)
        patch_points.append({"net": net, "pins": pins, "mended": fixed, "options": options,
                             "care": bin(care).count("1")})
        say(f"patch point {len(patch_points)}: {len(pins)} loads of {net} mend {len(fixed)} endpoints "
            f"(required on {bin(care).count('1')} of {PATTERNS} patterns), new function "
            f"{'not ' if chosen[3] else ''}{chosen[1][1]} at cost {chosen[0]}, proved at every endpoint it reaches")
    if patch_points:
        say(f"{len(patch_points)} patch points mend {sum(len(point['mended']) for point in patch_points)} endpoints, "
            f"{len(remaining)} left to mend one by one")

    # Patch logic by class
    refuted = set()

    def endpoint_net(key):
        instance, pin = key
        return new.netlist.resolve(pin) if instance == "<port>" else new.pins[instance].get(pin)

    # Terms of the patch's sources and functions, as the solver reads them
    def patch_term(source, defined):
        kind, value = source
        if kind == "const":
            return "true" if value else "false"
        if kind == "base":
            return prover.net(base, base_nets[value][0])
        if kind == "wire":
            return prover.net(attempt_view or base, value)
        if kind == "flop":
            return f"(not {prover.variable(classes.items[value][1])})"
        if kind == "net":
            return prover.net(value[0], value[1])
        if kind == "endpoint":
            return prover.net(new, endpoint_net(value))
        if value not in defined:
            tree, sources = nodes[value]
            terms = {pin: patch_term(inner, defined) for pin, inner in sources.items()}
            defined[value] = prover.define(prover.tree(tree, terms))
        return defined[value]

    # Build the patch, prove every endpoint and every pattern match it rests on, and build again without the
    # claims that the solver refuted or could not decide
    base_nets_all = base_nets
    attempt_view = None
    point_choice = [0] * len(patch_points)
    point_limit = len(patch_points)
    for attempt in range(1, PROOF_ROUNDS + 1):
        matches = []
        nodes = {}
        node_order = []
        simulated = set()
        claims = {}

        # Base nets behind a patch point carry a new function, so the patch takes none of them as a source
        included = patch_points[:point_limit]
        tainted = set()
        for point in included:
            _, gates_reached = fanout_endpoints(base, order, point["pins"])
            for gate in gates_reached:
                tainted.update(net for pin, net in base.pins[gate].items() if pin in base.cell(gate).outputs)
        base_nets = defaultdict(list)
        for number, nets in base_nets_all.items():
            kept = [net for net in nets if net not in tainted]
            if kept:
                base_nets[number] = kept
        mended_by_points = {key for point in included for key in point["mended"]}

        def need(number):
            if number == zero:
                return ("const", 0)
            if number == one:
                return ("const", 1)
            if number in base_nets:
                return ("base", number)
            if number in flop_leaf:
                return ("flop", number)
            if number in nodes:
                return ("node", number)

            # Take a base net that no pattern tells apart, unless the cone reaches a new leaf
            if number in representative and not arguments.strict:
                instance, pin = representative[number]
                net = new.pins[instance][pin]
                if not fresh.get(net, True):
                    tried = 0
                    for candidate in reference.by_signature.get(new_signature[net], []):
                        label = ("same", number, candidate)
                        if base_class[candidate] not in base_nets or label in refuted or tried == PROOF_CANDIDATES:
                            continue
                        tried += 1
                        left, right = prover.net(new, net), prover.net(base, candidate)
                        answer = prover.check([(label, left, right)])[label]
                        matches.append((label, answer))
                        if answer == "unsat":
                            simulated.add(number)
                            return ("base", base_class[candidate])
                        refuted.add(label)
            inverse = classes.lookup_inverse(number)
            item = classes.items[number]
            if inverse is not None and (inverse in base_nets or inverse in flop_leaf):
                nodes[number] = (("not", ("var", "A")), {"A": need(inverse)})
            elif item[0] == "inv":
                nodes[number] = (("not", ("var", "A")), {"A": need(item[1])})
            elif number in representative:
                instance, pin = representative[number]
                cell = new.cell(instance)
                sources = {}
                for input_pin, input_net in zip(cell.inputs, gate_inputs(new, instance)):
                    sources[input_pin] = need(new_class[input_net])
                nodes[number] = (cell.trees[pin], sources)
            else:
                fail(f"no way to build {describe(classes, number)}, which the base lacks")
            node_order.append(number)
            return ("node", number)

        # Count the functions that need() would add for a class, without adding them
        def cost_of(number, found):
            if number in (zero, one) or number in base_nets or number in flop_leaf or number in nodes or number in found:
                return
            if number in representative and not arguments.strict:
                instance, pin = representative[number]
                net = new.pins[instance][pin]
                if not fresh.get(net, True) and any(base_class[candidate] in base_nets
                                                    and ("same", number, candidate) not in refuted
                                                    for candidate in reference.by_signature.get(new_signature[net], [])):
                    return
            found.add(number)
            inverse = classes.lookup_inverse(number)
            item = classes.items[number]
            if inverse is not None and (inverse in base_nets or inverse in flop_leaf):
                cost_of(inverse, found)
            elif item[0] == "inv":
                cost_of(item[1], found)
            elif number in representative:
                instance, pin = representative[number]
                for input_net in gate_inputs(new, instance):
                    cost_of(new_class[input_net], found)

        # Nets of an endpoint's cone in the new netlist, nearest first
        def cone_nets(key, limit=3000, design=None):
            design = design or new
            start = endpoint_net_of(design, key)
            order, seen, queue = [], {start}, [start]
            while queue and len(order) < limit:
                net = queue.pop(0)
                order.append(net)
                driver = design.drivers.get(net)
                if not driver or driver[0] == "<port>":
                    continue
                if design.cell(driver[0]).role not in ("gate", "buffer", "inverter"):
                    continue
                for input_net in gate_inputs(design, driver[0]):
                    if input_net is not None and input_net not in seen:
                        seen.add(input_net)
                        queue.append(input_net)
            return order

        # Mend a changed endpoint on its base net where the change only adds or only takes away cases. The new function is
        # then the base's with one or two more terms ored or anded in, which keeps the base's paths and a short patch.
        def rectify(key):
            # Behind a patch point the endpoint's own net carries the patched function, which the solver reads as it is
            old_class = base_points.get(key)
            if key not in base_values or base_values[key] is None or new_values[key] is None:
                return None
            if old_class in base_nets:
                old_source = ("base", old_class)
            elif attempt_view is not None and endpoint_net_of(base, key) in attempt_view.drivers:
                old_source = ("wire", endpoint_net_of(base, key))
            else:
                return None
            full_cost = set()
            cost_of(new_points[key], full_cost)
            new_term = patch_term(("endpoint", key), {})
            old_term = patch_term(old_source, {})

            # Literals of the new cone, as named terms
            candidates = []
            for net in cone_nets(key):
                number = new_class.get(net)
                if number is None or net in ("1'b0", "1'b1"):
                    continue
                found = set()
                cost_of(number, found)
                if len(found) + 2 < len(full_cost):
                    candidates.append((len(found), net, number, prover.define(prover.net(new, net))))

            # Base nets of the old cone cost nothing, and hold the conditions that a change takes away
            # Behind a patch point they carry the patched function, read as it stands
            known = {candidate[2] for candidate in candidates}
            old_nets = set()
            for net in cone_nets(key, design=base):
                number = base_class.get(net)
                if number is None or number in known or net in ("1'b0", "1'b1"):
                    continue
                if number in base_nets:
                    known.add(number)
                    old_nets.add(net)
                    candidates.append((0, net, number, prover.define(prover.net(base, base_nets[number][0]))))
                elif attempt_view is not None and net in attempt_view.drivers:
                    old_nets.add(net)
                    candidates.append((0, net, ("wire", net), prover.define(prover.net(attempt_view, net))))
            if not candidates:
                return None
            names = [candidate[3] for candidate in candidates]

            # The change must only add cases (new = old or T) or only take them away (new = old and not T), where T
            # is a product of literals that holds on every added case and on no case outside the new function
            for grow in (True, False):
                if grow:
                    added, ceiling = f"(and {new_term} (not {old_term}))", new_term
                    one_sided = ("mended", key, "old within new")
                    claim = (one_sided, f"(=> {old_term} {new_term})", "true")
                else:
                    added, ceiling = f"(and {old_term} (not {new_term}))", f"(not {new_term})"
                    one_sided = ("mended", key, "new within old")
                    claim = (one_sided, f"(=> {new_term} {old_term})", "true")
                answer = prover.check([claim])[one_sided]
                matches.append((one_sided, answer))
                if answer != "unsat":
                    continue
                cases = prover.models(added, names, RECTIFY_MODELS)
                if not cases:
                    continue
                literals = []
                # The new cone's literals go first among those of equal cost, because the old cone's inner nets
                # arrive late, and a mend on them missed setup at SS by 277.7 ps on revision 2
                for cost, net, number, name in sorted(candidates, key=lambda candidate: (
                        candidate[0], candidate[1] in old_nets, candidate[1])):
                    values = {case[name] for case in cases}
                    if len(values) != 1:
                        continue
                    literal = name if values.pop() else f"(not {name})"
                    label = ("mended", key, f"implies {net}")
                    answer = prover.check([(label, f"(=> {added} {literal})", "true")])[label]
                    if answer == "unsat":
                        literals.append((cost, net, number, literal))
                    if len(literals) == RECTIFY_LITERALS:
                        break
                if not literals:
                    continue
                label = ("mended", key, "product within the new function")
                product = lambda chosen: f"(and {' '.join(item[3] for item in chosen)} true)"
                answer = prover.check([(label, f"(=> {product(literals)} {ceiling})", "true")])[label]
                matches.append((label, answer))
                if answer != "unsat":
                    continue

                # Drop the dearest literals while the product stays within the new function
                kept = list(literals)
                for item in sorted(literals, key=lambda item: (-item[0], item[1] not in old_nets, item[1])):
                    trial = [other for other in kept if other is not item]
                    label = ("mended", key, f"without {item[1]}")
                    if trial and prover.check([(label, f"(=> {product(trial)} {ceiling})", "true")])[label] == "unsat":
                        kept = trial
                saved = dict(nodes), list(node_order), set(simulated)
                sources = {"OLD": old_source}
                term_tree = None
                for index, (_, net, number, literal) in enumerate(kept):
                    name = f"T{index}"
                    sources[name] = number if isinstance(number, tuple) else need(number)
                    leaf = ("not", ("var", name)) if literal.startswith("(not ") else ("var", name)
                    term_tree = leaf if term_tree is None else ("and", term_tree, leaf)
                tree = ("or", ("var", "OLD"), term_tree) if grow else ("and", ("var", "OLD"), ("not", term_tree))
                number = classes.intern(("mended", key))
                nodes[number] = (tree, sources)
                node_order.append(number)
                added_functions = len(node_order) - len(saved[1])
                label = ("mended", key, "whole")
                answer = prover.check([(label, new_term, patch_term(("node", number), {}))])[label]
                matches.append((label, answer))
                if answer == "unsat" and added_functions < len(full_cost):
                    say(f"mended {key[0]}/{key[1]} on its base net with a product of {len(kept)} literals, "
                        f"{added_functions} new functions against {len(full_cost)} for its whole cone")
                    return ("node", number)
                nodes.clear()
                nodes.update(saved[0])
                node_order[:] = saved[1]
                simulated.clear()
                simulated.update(saved[2])
            return None

        targets = []
        point_targets = []
        for index, point in enumerate(included):
            _, function, number, inverted = point["options"][point_choice[index]]
            if function[0] == "const":
                source = function
            else:
                source = need(classes.invert(number) if inverted else number)
            for pin in point["pins"]:
                targets.append((pin, source))
                point_targets.append((index, pin, source))
        defined = {}
        attempt_view = None
        if included:
            attempt_view = PatchedView(base, f"patched{attempt}",
                                       [(pin, patch_term(source, defined)) for _, pin, source in point_targets],
                                       tainted)
        for key in changed_existing:
            if key in mended_by_points:
                continue
            mended = rectify(key)
            if mended is not None:
                targets.append((key, mended))
            else:
                targets.append((key, need(new_points[key])))
                claims[("cone", key)] = (("endpoint", key), targets[-1][1])
        for register in added_registers:
            cell = new.cell(register)
            key = (register, cell.data_pin)
            targets.append((key, need(new_class[new.pins[register][cell.data_pin]])))
            claims[("cone", key)] = (("endpoint", key), targets[-1][1])
        say(f"patch logic: {len(node_order)} new functions for {len(targets)} endpoints, "
            f"{len(simulated)} inputs taken from base nets equal on all patterns")
        if len(node_order) > MAX_FUNCTIONS:
            fail(f"the patch needs {len(node_order)} new functions, over the {MAX_FUNCTIONS} that spares could hold; "
                 f"see {arguments.work}/changed.txt")

        questions = [(label, patch_term(left, defined), patch_term(right, defined))
                     for label, (left, right) in claims.items()]

        # Every endpoint behind a patch point, read through the moved pins, equals the changed netlist's
        point_of = {}
        if included:
            view = attempt_view
            moved_endpoints = {key for key, _ in targets if key not in {pin for _, pin, _ in point_targets}}
            for index, point in enumerate(included):
                reached, _ = fanout_endpoints(base, order, point["pins"])
                for key in reached:
                    point_of.setdefault(key, index)
            for key in sorted(point_of):
                if key in moved_endpoints or (key[0] != "<port>" and key[0] not in new.pins) \
                        or (key[0] == "<port>" and key[1].split("[")[0] in inserted):
                    continue
                questions.append((("patched", key), prover.net(view, endpoint_net_of(view, key)),
                                  prover.net(new, endpoint_net_of(new, key))))
            say(f"{len(included)} patch points reach {len(point_of)} endpoints, each to be proved")
            unreached = sorted(key for key in mended_by_points if key not in point_of)
            if unreached:
                fail(f"{len(unreached)} endpoints counted as mended by a patch point lie outside its reach, "
                     f"such as {unreached[0][0]}/{unreached[0][1]}")
        say(f"proving {len(questions)} claims: {len(simulated)} pattern matches proved on the way "
            f"({sum(label[0] == 'same' for label in refuted)} refuted or undecided so far), "
            f"{sum(label[0] == 'mended' and label[2] == 'whole' and answer == 'unsat' for label, answer in matches)} "
            f"endpoints mended and proved on the way, "
            f"{sum(label[0] == 'cone' for label, _, _ in questions)} whole cones")
        answers = prover.check(questions)
        failed = sorted((label for label, answer in answers.items() if answer != "unsat"), key=repr)
        with open(os.path.join(arguments.work, f"proof_{attempt}.txt"), "w") as handle:
            for label, answer in matches + sorted(answers.items(), key=lambda item: repr(item[0])):
                subject = f"{label[1][0]}/{label[1][1]} {label[2] if len(label) > 2 else ''}" if label[0] != "same" else \
                    f"{describe(classes, label[1])} = base net {label[2]}"
                handle.write(f"{answer:8s} {label[0]:7s} {subject}\n")
        if not failed:
            say(f"every claim proved (round {attempt}, see proof_{attempt}.txt)")
            break
        for label in failed:
            subject = f"{label[1][0]}/{label[1][1]}" if label[0] != "same" else f"base net {label[2]}"
            say(f"not proved ({answers[label]}): {label[0]} {subject}")
        if any(label[0] == "cone" for label in failed):
            fail("a whole cone built on proved matches is not proved equal to the changed netlist, "
                 f"see {arguments.work}/proof_{attempt}.txt")
        blamed = sorted({point_of[label[1]] for label in failed if label[0] == "patched"})
        if blamed:
            point_limit = blamed[0]
            say(f"dropping patch points from {blamed[0] + 1} on, whose endpoints are mended one by one")
        refuted |= set(label for label in failed if label[0] != "patched")
        say(f"building the patch again without {len(failed)} unproved claims")
    else:
        fail(f"the patch is still unproved after {PROOF_ROUNDS} rounds, see {arguments.work}/proof_{PROOF_ROUNDS}.txt")

    # Group the targets into changes: targets that share a new function or a patch point belong to one change
    def cone_nodes(source, found):
        if source[0] == "node" and source[1] not in found:
            found.add(source[1])
            for inner in nodes[source[1]][1].values():
                cone_nodes(inner, found)
        return found

    parent = {}

    def root(item):
        parent.setdefault(item, item)
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[root(first)] = root(second)

    owner = {}
    target_nodes = {}
    for key, source in targets:
        root(key)
        target_nodes[key] = cone_nodes(source, set())
        for number in target_nodes[key]:
            if number in owner:
                join(key, owner[number])
            else:
                owner[number] = key
    for point in included:
        for item in list(point["pins"]) + point["mended"]:
            join(item, point["pins"][0])
    pin_targets = {pin for _, pin, _ in point_targets}
    changes = defaultdict(lambda: {"endpoints": [], "points": [], "nodes": set(), "targets": []})
    for key, _ in targets:
        change = changes[root(key)]
        change["targets"].append(key)
        change["nodes"] |= target_nodes[key]
        if key not in pin_targets:
            change["endpoints"].append(key)
    for point in included:
        change = changes[root(point["pins"][0])]
        change["points"].append(point)
        change["endpoints"] += point["mended"]
    change_list = sorted(changes.values(), key=lambda change: -len(change["endpoints"]))
    change_lines = []
    for number, change in enumerate(change_list, 1):
        names = sorted(f"{key[0]}/{key[1]}" if key[0] != "<port>" else f"port {key[1]}" for key in change["endpoints"])
        change_lines.append(f"Change {number}: {len(names)} changed endpoints, {len(change['points'])} patch points, "
                            f"{len(change['nodes'])} new functions")
        change_lines += [f"  endpoint {name}" for name in names[:12]]
        if len(names) > 12:
            change_lines.append(f"  ... and {len(names) - 12} more endpoints")
        for point in change["points"]:
            change_lines.append(f"  patch point: {len(point['pins'])} loads of base net {point['net']} "
                                f"({', '.join(f'{instance}/{pin}' for instance, pin in point['pins'][:4])}"
                                f"{', ...' if len(point['pins']) > 4 else ''})")
    for line in change_lines:
        say(line)

    # Write the patch as assignments
    wire_index = {}

    def signal(source):
        kind, value = source
        if kind == "const":
            return f"1'b{value}"
        if kind == "wire":
            return "w" + str(wire_index.setdefault(value, len(wire_index)))
        return {"base": "b", "flop": "q", "node": "n"}[kind] + str(value)

    inputs = sorted({signal(source) for _, sources in nodes.values() for source in sources.values()
                     if source[0] in ("base", "flop", "wire")} |
                    {signal(source) for _, source in targets if source[0] in ("base", "flop", "wire")})
    wire_of = {f"w{index}": net for net, index in wire_index.items()}

    def port_source(port):
        # The patch source that a port of the mapped patch stands for
        if port.startswith("w"):
            return ("wire", wire_of[port])
        return ("flop" if port.startswith("q") else "base", int(port[1:]))
    outputs = [f"e{index}" for index in range(len(targets))]
    logic_path = os.path.join(arguments.work, "patch_logic.v")
    with open(logic_path, "w") as handle:
        handle.write(f"module eco_patch ({', '.join(inputs + outputs)});\n")
        for name in inputs:
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for number in node_order:
            handle.write(f"  wire n{number};\n")
        for number in node_order:
            tree, sources = nodes[number]
            names = {pin: signal(source) for pin, source in sources.items()}
            handle.write(f"  assign n{number} = {to_verilog(tree, names)};\n")
        for name, (_, source) in zip(outputs, targets):
            handle.write(f"  assign {name} = {signal(source)};\n")
        handle.write("endmodule\n")
    say(f"wrote {logic_path}")

    # Spares of the base
    spares = {}
    for name in base.pins:
        match = re.match(r"^(spare_\d+)_([a-z0-9]+)_(\d+)$", name)
        if not match or match.group(2) == "tie":
            continue
        cell = base.cell(name)
        connections = base.pins[name]
        low, high = f"{match.group(1)}_lo", f"{match.group(1)}_hi"
        if cell.role == "register":
            free = connections.get(cell.data_pin) == high
        else:
            output = connections.get(cell.outputs[0]) if cell.outputs else None
            free = (output is None or not base.loads.get(output)) and \
                all(connections.get(pin) == low for pin in cell.inputs)
        if free:
            spares[name] = {"cluster": match.group(1), "cell": cell, "place": places[name]}
    say(f"free spares: {len(spares)} in {len({spare['cluster'] for spare in spares.values()})} clusters")

    barred = set()
    rounds = 0
    while True:
        rounds += 1
        # Map onto the spare kinds
        spare_cells = sorted({spare["cell"].name for spare in spares.values()
                              if spare["cell"].role != "register" and spare["cell"].name not in barred})
        if not spare_cells:
            fail("the base holds no free spare gates")
        mapped_path = os.path.join(arguments.work, "patch_mapped.v")
        if node_order:
            if not arguments.map_command:
                fail("the patch needs gates, and no --map-command was given")
            cells_path = os.path.join(arguments.work, "spare_cells.txt")
            with open(cells_path, "w") as handle:
                handle.write("\n".join(spare_cells + ["TIELOx1_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L"]) + "\n")
            liberty_path = os.path.join(arguments.work, "liberty.txt")
            with open(liberty_path, "w") as handle:
                handle.write("\n".join(arguments.liberty) + "\n")
            command = arguments.map_command.format(**{"in": logic_path, "out": mapped_path,
                                                      "liberty": liberty_path, "cells": cells_path})
            say(f"mapping: {command}")
            with open(os.path.join(arguments.work, "map.log"), "w") as log:
                result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not os.path.exists(mapped_path):
                fail(f"mapping failed with exit {result.returncode}, see {arguments.work}/map.log")
            mapped = Design(Netlist(mapped_path), library, f"mapped{rounds}")
        else:
            mapped = None

        # Sources of the mapped nets
        def mapped_source(net):
            net = mapped.netlist.resolve(net) if mapped else net
            if net in ("1'b0", "1'b1"):
                return ("const", int(net[-1]))
            if mapped is None:
                raise ValueError(net)
            driver = mapped.drivers.get(net)
            if driver is None:
                fail(f"mapped net {net} has no driver")
            instance, pin = driver
            if instance == "<port>":
                return port_source(pin)
            cell = mapped.cell(instance)
            if cell.role == "tie":
                return ("const", cell.constant[pin])
            if cell.role == "buffer":
                return mapped_source(mapped.pins[instance][cell.inputs[0]])
            return ("gate", instance)

        gates = {}
        if mapped:
            for instance in mapped.pins:
                cell = mapped.cell(instance)
                if cell.role in ("tie", "buffer"):
                    continue
                if cell.role not in ("gate", "inverter") or cell.name not in spare_cells:
                    fail(f"mapping used {cell.name}, which no spare holds")
                gates[instance] = {"cell": cell, "inputs": {pin: mapped_source(mapped.pins[instance][pin])
                                                          for pin in cell.inputs}}
        endpoint_source = []
        for index, (key, source) in enumerate(targets):
            if source[0] == "node":
                source = mapped_source(f"e{index}")
            endpoint_source.append((key, source))
        say(f"mapped: {len(gates)} gates, {len(added_registers)} flops")

        # Prove the mapped gates equal to the patch logic at every output
        if mapped:
            for port, direction in mapped.netlist.ports.items():
                if direction == "input":
                    source = port_source(port)
                    prover.names[(mapped.label, mapped.netlist.resolve(port))] = patch_term(source, defined)
            questions = [(("mapped", index), prover.net(mapped, mapped.netlist.resolve(f"e{index}")),
                          patch_term(source, defined))
                         for index, (_, source) in enumerate(targets) if source[0] == "node"]
            answers = prover.check(questions)
            wrong = [f"e{label[1]}" for label, answer in answers.items() if answer != "unsat"]
            if wrong:
                fail(f"the mapped patch differs from the patch logic at {', '.join(wrong)}, see {mapped_path}")
            say(f"mapped patch proved equal to the patch logic at {len(questions)} outputs")
        spare_gates = sum(spare["cell"].role != "register" for spare in spares.values())
        spare_flops = len(spares) - spare_gates
        if len(gates) > spare_gates or len(added_registers) > spare_flops:
            fail(f"the patch needs {len(gates)} gates and {len(added_registers)} flops, "
                 f"the base has {spare_gates} and {spare_flops} free spares")

        # Places of the pins that the patch meets
        def net_place(net, design=base):
            instance, pin = design.drivers[net]
            return port_places.get(pin) if instance == "<port>" else places.get(instance)

        def endpoint_place(key):
            instance, pin = key
            if instance == "<port>":
                return port_places[pin]
            return places.get(instance)

        def nearest_net(number, point):
            return min(base_nets[number], key=lambda net: distance(net_place(net), point))

        # Target points, relaxed over patch gates that only meet each other
        items = {name: {"kind": "gate", **gate} for name, gate in gates.items()}
        for register in added_registers:
            items[register] = {"kind": "flop", "cell": new.cell(register), "inputs": {}}
        neighbours = defaultdict(set)
        anchors = defaultdict(list)
        for name, item in items.items():
            for source in item["inputs"].values():
                if source[0] == "gate":
                    neighbours[name].add(source[1])
                    neighbours[source[1]].add(name)
                elif source[0] == "flop":
                    neighbours[name].add(flop_leaf[source[1]])
                    neighbours[flop_leaf[source[1]]].add(name)
                elif source[0] == "base":
                    anchors[name].append(("base", source[1]))
                elif source[0] == "wire":
                    anchors[name].append(("point", net_place(source[1])))
        for key, source in endpoint_source:
            owner = source[1] if source[0] == "gate" else flop_leaf.get(source[1]) if source[0] == "flop" else None
            if owner and endpoint_place(key) is not None:
                anchors[owner].append(("point", endpoint_place(key)))
        for register in added_registers:
            for key, source in endpoint_source:
                if key[0] == register and source[0] == "gate":
                    neighbours[register].add(source[1])
                    neighbours[source[1]].add(register)
                elif key[0] == register and source[0] == "base":
                    anchors[register].append(("base", source[1]))
        fixed = [point for name in items for kind, point in anchors[name] if kind == "point"]
        middle = centroid(fixed) if fixed else centroid(list(places.values()))
        position = {}
        for name in items:
            points = [point for kind, point in anchors[name] if kind == "point"]
            position[name] = centroid(points) if points else middle
        for _ in range(RELAX_ROUNDS):
            for name in items:
                points = [value if kind == "point" else net_place(nearest_net(value, position[name]))
                          for kind, value in anchors[name]]
                if not points:
                    points = [position[other] for other in neighbours[name]]
                if points:
                    position[name] = centroid(points)

        # Kinds that serve a gate, with the spare's inputs on the gate's pins or on the ties
        serve_cache = {}

        def serve(spare_cell, gate_cell):
            key = (spare_cell.name, gate_cell.name)
            if key not in serve_cache:
                serve_cache[key] = None
                if spare_cell.role in ("gate", "inverter", "buffer") and len(spare_cell.outputs) == 1:
                    gate_inputs_list = gate_cell.inputs
                    masks, full = variable_masks(len(gate_inputs_list))
                    wanted = gate_cell.tables[gate_cell.outputs[0]]
                    choices = [("pin", pin) for pin in gate_inputs_list] + [("lo",), ("hi",)]
                    best = None
                    for assignment in itertools.product(choices, repeat=len(spare_cell.inputs)):
                        if {choice[1] for choice in assignment if choice[0] == "pin"} != set(gate_inputs_list):
                            continue
                        values = {pin: masks[gate_inputs_list.index(choice[1])] if choice[0] == "pin"
                                  else (0 if choice[0] == "lo" else full)
                                  for pin, choice in zip(spare_cell.inputs, assignment)}
                        if evaluate(spare_cell.trees[spare_cell.outputs[0]], values, full) == wanted:
                            used = sum(choice[0] == "pin" for choice in assignment)
                            if best is None or used < best[0]:
                                best = (used, dict(zip(spare_cell.inputs, assignment)))
                    serve_cache[key] = best[1] if best else None
            return serve_cache[key]

        # Take the nearest free spare that serves, scarcest choice first
        def options(name):
            item = items[name]
            found = []
            for spare_name, spare in spares.items():
                gap = distance(spare["place"], position[name])
                if gap > arguments.reach:
                    continue
                if item["kind"] == "flop":
                    if name not in register_problem and spare["cell"].role == "register":
                        found.append((gap, spare_name, None))
                    continue
                assignment = serve(spare["cell"], item["cell"])
                if assignment is not None:
                    exact = spare["cell"].kind == item["cell"].kind
                    found.append((gap + (0 if exact else SUBSTITUTE_COST), spare_name, assignment))
            return sorted(found, key=lambda option: (option[0], option[1]))

        choices = {name: options(name) for name in items}
        taken = {}
        used = set()
        failures = []
        remaining = set(items)
        while remaining:
            free = {name: [option for option in choices[name] if option[1] not in used] for name in remaining}
            name = min(remaining, key=lambda n: (items[n]["kind"] != "flop", len(free[n]), n))
            remaining.discard(name)
            if not free[name]:
                failures.append(name)
                continue
            cost, spare_name, assignment = free[name][0]
            taken[name] = spare_name
            used.add(spare_name)
            items[name]["assignment"] = assignment
            items[name]["distance"] = distance(spares[spare_name]["place"], position[name])

        if failures and rounds < MAP_ROUNDS and mapped is not None:
            kinds = {items[name]["cell"].name for name in failures if items[name]["kind"] == "gate"}
            if kinds and not any(name in register_problem for name in failures):
                barred |= kinds
                say(f"no spare within reach for {len(failures)} gates, mapping again without {', '.join(sorted(kinds))}")
                continue
        if failures:
            for name in failures:
                item = items[name]
                kind = item["cell"].kind
                if name in register_problem:
                    kind = f"{kind}, {register_problem[name]}"
                x, y = position[name]
                counts = defaultdict(int)
                for spare_name, spare in spares.items():
                    if spare_name not in used and distance(spare["place"], (x, y)) <= arguments.reach:
                        counts[spare["cell"].kind] += 1
                free = ", ".join(f"{k} {counts[k]}" for k in sorted(counts)) or "none"
                print(f"eco patch: no spare serves {name} ({kind}) within {arguments.reach:g} um of "
                      f"({x:.1f}, {y:.1f}); free kinds within reach: {free}", file=sys.stderr)
            sys.exit(1)

        break

    # Nets of the patch
    net_of = {}
    counter = itertools.count(1)
    for name in sorted(items):
        if items[name]["kind"] == "gate":
            net_of[name] = f"eco_n{next(counter)}"
        else:
            spare_cell = spares[taken[name]]["cell"]
            net_of[name] = base.pins[taken[name]].get(spare_cell.outputs[0])
            if net_of[name] is None:
                net_of[name] = f"eco_n{next(counter)}"

    def source_net(source, point, cluster):
        kind, value = source
        if kind == "const":
            return f"{cluster}_{'hi' if value else 'lo'}"
        if kind == "base":
            return nearest_net(value, point)
        if kind == "wire":
            return value
        if kind == "flop":
            return net_of[flop_leaf[value]]
        return net_of[value]

    def nearest_cluster(point):
        return min(spares.values(), key=lambda spare: distance(spare["place"], point))["cluster"]

    edits = []
    touched = set()
    for name in sorted(items):
        item = items[name]
        spare_name = taken[name]
        spare = spares[spare_name]
        cluster = spare["cluster"]
        connections = {}
        if item["kind"] == "flop":
            continue
        for spare_pin, choice in item["assignment"].items():
            if choice[0] == "pin":
                net = source_net(item["inputs"][choice[1]], spare["place"], cluster)
            else:
                net = f"{cluster}_{choice[0]}"
            connections[spare_pin] = net
        edits.append((spare_name, spare["cell"], connections, (spare["cell"].outputs[0], net_of[name]), name))
    endpoint_edits = []
    for key, source in endpoint_source:
        point = endpoint_place(key) or middle
        if key[0] in taken and items[key[0]]["kind"] == "flop":
            spare_name = taken[key[0]]
            net = source_net(source, spares[spare_name]["place"], spares[spare_name]["cluster"])
            edits.append((spare_name, spares[spare_name]["cell"], {spares[spare_name]["cell"].data_pin: net},
                          None, key[0]))
            continue
        net = source_net(source, point, nearest_cluster(point))
        endpoint_edits.append((key, net))

    # Write the router script
    def tcl_name(text):
        return "{" + text + "}"

    script = ["# Metal-only patch on spare cells", "", "set block [ord::get_db_block]", "set ::eco_nets {}", "",
              "proc eco_net {name} {",
              "  set block [ord::get_db_block]",
              "  set net [$block findNet $name]",
              "  if {$net eq \"NULL\"} {",
              "    set net [odb::dbNet_create $block $name]",
              "  }",
              "  if {[lsearch -exact $::eco_nets $name] < 0} {",
              "    lappend ::eco_nets $name",
              "  }",
              "  return $net",
              "}", "",
              "proc eco_connect {iterm name} {",
              "  set old [$iterm getNet]",
              "  if {$old ne \"NULL\"} {",
              "    eco_net [$old getName]",
              "    $iterm disconnect",
              "  }",
              "  $iterm connect [eco_net $name]",
              "}", ""]
    ties = sorted({f"{spares[taken[n]]['cluster']}_{suffix}" for n in taken for suffix in ("lo", "hi")})
    script.append("# Free the tie nets of the clusters used")
    for tie in ties:
        script.append(f"[$block findNet {tie}] setDoNotTouch 0")
    script.append("")
    report_spares = []
    for spare_name, spare_cell, connections, output, served in edits:
        script.append(f"# Take {spare_name} for {served}")
        script.append(f"set inst [$block findInst {tcl_name(spare_name)}]")
        script.append("$inst setDoNotTouch 0")
        for pin, net in connections.items():
            script.append(f"eco_connect [$inst findITerm {pin}] {tcl_name(net)}")
            touched.add(net)
        if output:
            script.append(f"eco_connect [$inst findITerm {output[0]}] {tcl_name(output[1])}")
            touched.add(output[1])
        script.append("")
    script.append("# Move the changed endpoints to their new drivers")
    for (instance, pin), net in endpoint_edits:
        if instance == "<port>":
            script.append(f"set bterm [$block findBTerm {tcl_name(pin)}]")
            script.append("eco_net [[$bterm getNet] getName]")
            script.append("$bterm disconnect")
            script.append(f"$bterm connect [eco_net {tcl_name(net)}]")
        else:
            script.append(f"eco_connect [[$block findInst {tcl_name(instance)}] findITerm {tcl_name(pin)}] {tcl_name(net)}")
        touched.add(net)
    script.append("")
    script.append("# Hold the tie nets again")
    for tie in ties:
        script.append(f"[$block findNet {tie}] setDoNotTouch 1")
    script.append('puts "eco patch: [llength $::eco_nets] nets to reroute"')
    with open(os.path.join(arguments.work, "patch.tcl"), "w") as handle:
        handle.write("\n".join(script) + "\n")

    # Report
    lines = [f"ECO patch of {arguments.new_netlist} on {arguments.base_netlist}", ""]

    # Gates of each change, traced back from its outputs in the mapped patch
    gate_change = {}
    for number, change in enumerate(change_list, 1):
        for key in change["targets"]:
            index = [target_key for target_key, _ in targets].index(key)
            stack = [mapped.netlist.resolve(f"e{index}")] if mapped else []
            while stack:
                net = stack.pop()
                driver = mapped.drivers.get(net)
                if not driver or driver[0] == "<port>" or driver[0] in gate_change:
                    continue
                if driver[0] in gates:
                    gate_change[driver[0]] = number
                stack.extend(mapped.pins[driver[0]].get(pin) for pin in mapped.cell(driver[0]).inputs)
    lines += change_lines
    for number, change in enumerate(change_list, 1):
        flops = sum(key[0] in added_registers for key in change["targets"])
        lines.append(f"Change {number} takes {sum(value == number for value in gate_change.values())} gates and "
                     f"{flops} flops on spares")
    lines.append("")
    lines.append(f"Changed endpoints ({len(changed_existing)}):")
    lines += [f"  {instance}/{pin}" if instance != "<port>" else f"  port {pin}" for instance, pin in changed_existing]
    lines.append(f"New registers ({len(added_registers)}):")
    lines += [f"  {register} -> {taken[register]}" for register in added_registers]
    lines.append(f"Removed registers, left in place ({len(removed_registers)}):")
    lines += [f"  {register}" for register in removed_registers]
    lines.append("Spares taken:")
    for name in sorted(items):
        spare = spares[taken[name]]
        lines.append(f"  {taken[name]:24s} cluster {spare['cluster']} kind {spare['cell'].kind:6s} serves {name} "
                     f"({items[name]['cell'].kind}) at {items[name]['distance']:.1f} um")
    lines.append("Endpoint moves:")
    lines += [f"  {key[0]}/{key[1]} -> {net}" for key, net in endpoint_edits]
    lines.append(f"Nets touched: {len(touched)} (the script lists every net whose pins change in ::eco_nets)")
    lines.append("")
    lines.append(f"Summary: {len(changed_existing)} changed endpoints, {len(added_registers)} new registers, "
                 f"{len(node_order)} new functions, {len(gates)} gates and {len(added_registers)} flops on spares, "
                 f"{proved} nets matched by proof")
    with open(os.path.join(arguments.work, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"{len(gates)} gates and {len(added_registers)} flops on spares, "
        f"{len(endpoint_edits)} endpoints moved; wrote {arguments.work}/patch.tcl and report.txt")


if __name__ == "__main__":
    main()
