#!/usr/bin/env python3
# Unit power and register activity in the peak window

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import tomllib

# The walks through the logic cones recurse once for each cell on the deepest path
sys.setrecursionlimit(100000)

CATEGORIES = ("flip-flops", "clock gates", "clock buffers", "other logic", "SRAMs")
SCAN_AND_RESET = "scan and reset nets"
CLOCK_TREE = "clock tree"
CLOCK_TRUNK = "clock trunk"
PARTITIONS = "partitions"
SPLIT = "split"

# Rows below half a microwatt are left out of the tables, their power stays in the totals
VISIBLE_W = 0.5e-6

# Units of each level by instance prefix, longest first
UNITS = {
    "bdm_channel": [
        ("u_datapath", "u_datapath"),
        ("u_burst_loader", "u_burst_loader"),
        ("u_preamble_estimator", "u_preamble_estimator"),
        ("u_pass_sequencer", "u_pass_sequencer"),
        ("u_llr_drain", "u_llr_drain"),
        ("u_bist_collar", "u_bist_collar"),
        ("u_desc_buffer", "port buffers"),
        ("u_smp_buffer", "port buffers"),
        ("u_llr_buffer", "port buffers"),
        ("u_sample0", "SRAMs"),
        ("u_sample1", "SRAMs"),
        ("u_soft0", "SRAMs"),
        ("u_soft1", "SRAMs"),
        ("", "channel registers"),
    ],
    "bdm_bank": [
        ("u_burst_steering.u_sample_skid", "port registers"),
        ("u_llr_queue.u_llr_skid", "port registers"),
        ("u_burst_steering", "u_burst_steering"),
        ("u_descriptor_queue", "u_descriptor_queue"),
        ("u_llr_merge", "u_llr_merge"),
        ("u_llr_queue", "u_llr_queue"),
        ("u_ahb_regs", "u_ahb_regs"),
        ("u_mbist_ctrl", "u_mbist_ctrl"),
        ("u_cdc", "u_cdc"),
        ("u_ch", PARTITIONS),
        ("", "bank registers"),
    ],
}


class TableError(Exception):
    pass


def fail(message):
    raise TableError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def progress(message):
    print(f"power table: {message}", flush=True)


def unit_of(level, name):
    for prefix, unit in UNITS[level]:
        if not prefix or name == prefix or name.startswith(prefix + ".") or (
                prefix == "u_ch" and re.match(r"u_ch\d+$", name.split(".")[0])):
            return unit
    fail(f"no unit for {name}")


# Liberty

def read_liberty(paths):
    """Return each cell's pins with their direction, its clock pins and its kind."""
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    for path in paths:
        stack = []
        cell = None
        with open(need(path)) as file:
            for line in file:
                stripped = line.strip()
                match = group.match(line)
                opened = line.count("{")
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "flags": set()})
                    stack.append((kind, name))
                    opened -= 1
                elif cell is not None:
                    owners = [entry for entry in stack if entry[0] in ("pin", "bus")]
                    attribute = re.match(r"(direction|clock)\s*:\s*\"?(\w+)", stripped)
                    if owners and attribute:
                        if attribute.group(1) == "direction":
                            cell["pins"].setdefault(owners[0][1], attribute.group(2))
                        elif attribute.group(2) == "true":
                            cell["clocks"].add(owners[0][1])
                    elif not owners:
                        word = re.match(r"(clock_gating_integrated_cell|ff|ff_bank|latch)\b", stripped)
                        if word:
                            cell["flags"].add(word.group(1))
                stack += [("other", "")] * opened
                for _ in range(line.count("}")):
                    if not stack:
                        fail(f"{path}: unbalanced braces near '{stripped[:60]}'")
                    if stack.pop()[0] == "cell":
                        cell = None
    for cell in cells.values():
        flags = cell.pop("flags")
        if "clock_gating_integrated_cell" in flags:
            cell["kind"] = "gate"
        elif flags & {"ff", "ff_bank"}:
            cell["kind"] = "flop"
        elif "latch" in flags:
            cell["kind"] = "latch"
        else:
            cell["kind"] = "logic"
    if not cells:
        fail(f"no cells in {' '.join(paths)}")
    return cells


# Netlist

def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def netlist_tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[[^\]]*\]|\d+|[(){},;.:=]", text)


def read_netlist(path, top):
    """Return the ports and the instances, with their pin connections, of the top module."""
    with open(need(path)) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path}: no module {top}")
    statements = match.group(1).split(";")
    ports = {}
    widths = {}
    instances = {}
    aliases = []
    for statement in statements[1:]:
        tokens = netlist_tokens(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            bits = None
            names = []
            for token in tokens[1:]:
                if token.startswith("["):
                    high, low = (int(value) for value in token[1:-1].split(":"))
                    bits = range(min(high, low), max(high, low) + 1)
                elif token != ",":
                    names.append(strip_name(token))
            for name in names:
                widths[name] = bits
                if head != "wire":
                    for bit in (bits if bits is not None else [None]):
                        ports[name if bit is None else f"{name}[{bit}]"] = head
            continue
        if head == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"{path}: unparsed assign: {statement.strip()[:80]}")
            aliases.append((strip_name(tokens[1]), strip_name(tokens[3])))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: unparsed statement: {statement.strip()[:80]}")
        cell, name = tokens[0], strip_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{path}: unparsed pin {pin} of {name}")
            depth = 0
            nets = []
            position += 3
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    if token.startswith("["):
                        nets[-1] += token
                    else:
                        nets.append(strip_name(token))
                position += 1
            pins[pin] = nets
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        if position != len(tokens) - 1 or tokens[-1] != ")":
            fail(f"{path}: unparsed connection list of {name}")
        instances[name] = {"cell": cell, "pins": pins}
    if not instances:
        fail(f"{path}: module {top} holds no instances")

    # Expand whole-vector connections and join assigned nets
    canonical = {}

    def find(net):
        while net in canonical:
            net = canonical[net]
        return net

    for left, right in aliases:
        if find(left) != find(right):
            canonical[find(left)] = find(right)
    for instance in instances.values():
        for pin, nets in instance["pins"].items():
            expanded = []
            for net in nets:
                bits = widths.get(net)
                if bits is not None and "[" not in net:
                    expanded += [f"{net}[{bit}]" for bit in reversed(bits)]
                else:
                    expanded.append(net)
            instance["pins"][pin] = [find(net) for net in expanded]
    ports = {find(net): direction for net, direction in ports.items()}
    return ports, instances


class Design:
    """One level's routed netlist with its cells' kinds and the clock network."""

    def __init__(self, level, netlist, liberty):
        self.level = level
        self.ports, self.instances = read_netlist(netlist, level)
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        for name, instance in self.instances.items():
            cell = liberty.get(instance["cell"])
            if cell is None:
                fail(f"{netlist}: cell {instance['cell']} of {name} is in no Liberty file")
            instance["kind"] = cell["kind"]
            instance["clocks"] = cell["clocks"]
            for pin, nets in instance["pins"].items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail(f"{netlist}: {instance['cell']} has no pin {pin} ({name})")
                for net in nets:
                    if re.match(r"\d+'", net):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            fail(f"{netlist}: net {net} has two drivers")
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
            instance["inputs"] = [pin for pin in instance["pins"] if cell["pins"][pin] != "output"]
            instance["outputs"] = [pin for pin in instance["pins"] if cell["pins"][pin] == "output"]
        for net, direction in self.ports.items():
            if direction == "input":
                self.drivers[net] = (None, net)
        self.trace_clocks()

    def trace_clocks(self):
        """Find the clock port and gates of every clock pin, and mark buffers on clock nets."""
        self.clock_cells = {}
        self.chains = {}
        memo = {}

        def source(net, seen):
            if net in memo:
                return memo[net]
            if net not in self.drivers:
                fail(f"clock net {net} of {self.level} has no driver")
            name, pin = self.drivers[net]
            if name is None:
                result = (pin, ())
            else:
                instance = self.instances[name]
                if instance["kind"] == "gate":
                    clock_pin = next(iter(instance["clocks"]), None)
                    if clock_pin is None:
                        fail(f"clock gate {name} has no clock pin")
                    root, gates = source(instance["pins"][clock_pin][0], seen)
                    result = (root, gates + (name,))
                elif instance["kind"] == "logic" and len(instance["inputs"]) == 1:
                    if name in seen:
                        fail(f"clock loop through {name}")
                    self.clock_cells[name] = None
                    result = source(instance["pins"][instance["inputs"][0]][0], seen | {name})
                else:
                    fail(f"clock net {net} of {self.level} is driven by {instance['cell']} {name}, "
                         "which is neither a buffer, an inverter nor a clock gate")
            memo[net] = result
            return result

        for name, instance in self.instances.items():
            for pin in instance["clocks"]:
                nets = instance["pins"].get(pin, [])
                if nets and not re.match(r"\d+'", nets[0]):
                    self.chains[(name, pin)] = source(nets[0], frozenset())
        if not self.chains:
            fail(f"{self.level}: no clock pins found")
        self.cell_gates = {}
        for name in self.clock_cells:
            output = self.instances[name]["pins"][self.instances[name]["outputs"][0]][0]
            self.clock_cells[name], self.cell_gates[name] = source(output, frozenset())

    def clock_of(self, name):
        instance = self.instances[name]
        pin = next(iter(instance["clocks"]))
        return self.chains[(name, pin)]


# Register record

def read_record(path, design):
    """Return each kept register bit of the synthesized netlist's record, checked against the layout."""
    bits = []
    header = None
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("# source"):
                header = line[2:].rstrip("\n").split("\t")
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None or len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line")
            row = dict(zip(header, fields))
            if row["fate"] == "kept":
                bits.append(row)
            elif row["fate"] not in ("removed", "merged", "copied"):
                fail(f"{path}:{number}: register fate {row['fate']} is not handled")
    if not bits:
        fail(f"{path} holds no kept registers")
    flops = {name for name, instance in design.instances.items() if instance["kind"] in ("flop", "latch")}
    recorded = {row["instance"] for row in bits}
    missing = recorded - flops
    extra = flops - recorded
    if missing or extra:
        fail(f"{path} and the layout of {design.level} differ: {len(missing)} recorded registers are not "
             f"flip-flops of the layout (such as {sorted(missing)[:2]}), {len(extra)} flip-flops are not "
             f"recorded (such as {sorted(extra)[:2]})")
    return bits


def split_source(source):
    """Split a record's source name into its scopes, the variable and the bit's indexes."""
    parts = source.split(".")
    match = re.match(r"([A-Za-z_][\w$]*)((?:\[\d+\])*)$", parts[-1])
    if not match:
        fail(f"register name {source} is not parsed")
    return parts[:-1], match.group(1), match.group(2)


# Power by unit and by clock

def read_instances(run_dir):
    """Return each instance's cell and total power in watts from a sign-off power run."""
    path = need(os.path.join(run_dir, "power", "instances.tsv"))
    powers = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers[fields[0]] = (fields[1], float(fields[column]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    if not powers or sum(watts for _, watts in powers.values()) <= 0:
        fail(f"{path} holds no power")
    return path, powers


def attribute(design, bits, powers):
    """Share out every instance's power by unit and category, and the level's own power by clock."""
    level = design.level
    flop_unit = {row["instance"]: unit_of(level, row["source"]) for row in bits}

    # Tag each clock pin with the unit behind it
    behind = {}

    def pin_units(name, pin):
        instance = design.instances[name]
        if instance["kind"] in ("flop", "latch"):
            return {flop_unit[name]}
        if instance["kind"] == "gate":
            if name not in behind:
                output = instance["pins"][instance["outputs"][0]][0]
                behind[name] = net_units(output)
            return behind[name]
        return {unit_of(level, name)}

    clock_memo = {}

    def net_units(net):
        if net not in clock_memo:
            units = set()
            for name, pin in design.sinks.get(net, []):
                if name in design.clock_cells:
                    output = design.instances[name]["pins"][design.instances[name]["outputs"][0]][0]
                    units |= net_units(output)
                else:
                    units |= pin_units(name, pin)
            clock_memo[net] = units
        return clock_memo[net]

    def clock_cell_unit(name):
        units = net_units(design.instances[name]["pins"][design.instances[name]["outputs"][0]][0])
        if PARTITIONS in units:
            return CLOCK_TRUNK
        if len(units) == 1:
            return next(iter(units))
        return CLOCK_TREE

    # Tag each logic cell with the units and clocks that its fan-out reaches, else its fan-in
    def endpoint(name, pin):
        instance = design.instances[name]
        kind = instance["kind"]
        if kind in ("flop", "latch"):
            clock = design.clock_of(name)[0]
            if pin in ("D", "GATE"):
                return {(flop_unit[name], clock)}
            return {(SCAN_AND_RESET, SCAN_AND_RESET)}
        if kind == "gate":
            if pin == "GATE":
                return {(unit, design.clock_of(name)[0]) for unit in pin_units(name, pin)}
            return {(SCAN_AND_RESET, SCAN_AND_RESET)}
        unit = unit_of(level, name)
        if unit == PARTITIONS:
            return {(SCAN_AND_RESET, SCAN_AND_RESET)} if pin.startswith("scan_") else set()
        clocks = {design.chains[(name, clock_pin)][0] for clock_pin in instance["clocks"] if (name, clock_pin) in design.chains}
        return {(unit, clock) for clock in clocks or {None}}

    forward_memo = {}
    backward_memo = {}

    def forward(name):
        if name not in forward_memo:
            forward_memo[name] = None
            tags = set()
            instance = design.instances[name]
            for pin in instance["outputs"]:
                for net in instance["pins"][pin]:
                    for sink, sink_pin in design.sinks.get(net, []):
                        sink_kind = design.instances[sink]["kind"]
                        if sink_kind == "logic" and not design.instances[sink]["clocks"] and sink not in design.clock_cells:
                            reached = forward(sink)
                            if reached is None:
                                fail(f"combinational loop through {sink} in {level}")
                            tags |= reached
                        else:
                            tags |= endpoint(sink, sink_pin)
            forward_memo[name] = frozenset(tags)
        return forward_memo[name]

    def backward(name):
        if name not in backward_memo:
            backward_memo[name] = frozenset()
            tags = set()
            instance = design.instances[name]
            for pin in instance["inputs"]:
                for net in instance["pins"][pin]:
                    driver = design.drivers.get(net)
                    if driver is None or driver[0] is None:
                        continue
                    source = design.instances[driver[0]]
                    if source["kind"] in ("flop", "latch"):
                        tags.add((flop_unit[driver[0]], design.clock_of(driver[0])[0]))
                    elif source["kind"] == "logic" and not source["clocks"] and driver[0] not in design.clock_cells:
                        tags |= backward(driver[0])
                    elif unit_of(level, driver[0]) != PARTITIONS:
                        tags.add((unit_of(level, driver[0]), None))
                    elif driver[1].startswith("scan_"):
                        tags.add((SCAN_AND_RESET, SCAN_AND_RESET))
            backward_memo[name] = frozenset(tags)
        return backward_memo[name]

    # Add up the power
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    clocks = collections.defaultdict(lambda: collections.defaultdict(float))
    flop_counts = collections.Counter()
    clock_flops = collections.Counter()
    split_w = 0.0
    loose = [0, 0.0]
    unplaced = collections.defaultdict(float)
    seen = set()
    for name, (cell, watts) in powers.items():
        instance = design.instances.get(name)
        if instance is None:
            unplaced[cell] += watts
            continue
        if instance["cell"] != cell:
            fail(f"{name} is {cell} in the power run and {instance['cell']} in the netlist")
        seen.add(name)
        kind = instance["kind"]
        if kind in ("flop", "latch"):
            unit, clock = flop_unit[name], design.clock_of(name)[0]
            shares = {(unit, clock): 1.0}
            category = "flip-flops"
            flop_counts[unit] += 1
            clock_flops[clock] += 1
        elif kind == "gate":
            gated = pin_units(name, "GATE")
            shares = {(next(iter(gated)) if len(gated) == 1 else CLOCK_TREE, design.clock_of(name)[0]): 1.0}
            category = "clock gates"
        elif name in design.clock_cells:
            unit = clock_cell_unit(name)
            shares = {(unit, CLOCK_TRUNK if unit == CLOCK_TRUNK else design.clock_cells[name]): 1.0}
            category = "clock buffers"
        elif unit_of(level, name) == PARTITIONS:
            shares = {(PARTITIONS, PARTITIONS): 1.0}
            category = PARTITIONS
        elif instance["clocks"] or re.match(r"RM_", cell):
            clock_pins = [design.chains[(name, pin)][0] for pin in instance["clocks"] if (name, pin) in design.chains]
            shares = {(unit_of(level, name), clock_pins[0] if clock_pins else None): 1.0}
            category = "SRAMs"
        else:
            tags = forward(name)
            if not {unit for unit, _ in tags} - {SCAN_AND_RESET}:
                tags = tags or backward(name)
            real = {tag for tag in tags if tag[0] != SCAN_AND_RESET} or tags
            if not real:
                real = {("unattributed", None)}
                loose[0] += 1
                loose[1] += watts
            unit_set = {unit for unit, _ in real}
            clock_set = {clock for _, clock in real if clock}
            unit = next(iter(unit_set)) if len(unit_set) == 1 else SPLIT
            clock = next(iter(clock_set)) if len(clock_set) == 1 else ("both clocks" if clock_set else None)
            if unit == SPLIT:
                split_w += watts
                shares = {(each, clock): 1.0 / len(unit_set) for each in unit_set}
            else:
                shares = {(unit, clock): 1.0}
            category = "other logic"
        for (unit, clock), share in shares.items():
            units[unit][category] += share * watts
            clocks[clock if clock else "none"][category] += share * watts
    missing = set(design.instances) - seen
    if missing:
        fail(f"{len(missing)} instances of the {level} netlist have no power, such as {sorted(missing)[:3]}")
    return {"units": units, "clocks": clocks, "flops": flop_counts, "clock_flops": clock_flops,
            "split_w": split_w, "unplaced": unplaced, "gates": behind, "loose": loose}


# Register enables in the RTL
# Each always_ff at module level is read as a tree of if and case statements. The enable of a
# variable is the OR, over the statements that assign it, of the conditions on the way there.
# A for loop, a casez or an expression beyond the simple operators leaves the enable unknown.

class Unsupported(Exception):
    pass


SV_TOKEN = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d+|[A-Za-z_][\w$]*|"
                      r"<<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|::|\+:|-:|\S")


def sv_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r'"[^"\n]*"', " ", text)
    return SV_TOKEN.findall(text)


def sv_number(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", token)
    if match:
        return int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    if re.fullmatch(r"'[01]", token):
        return -1 if token == "'1" else 0
    if token.isdigit():
        return int(token)
    raise Unsupported(token)


class Expression:
    """Precedence parser for the operators that enables use."""

    LEVELS = [["||"], ["&&"], ["|"], ["^"], ["&"], ["==", "!="], ["<", "<=", ">", ">="]]

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def parse(self):
        tree = self.binary(0)
        if self.position != len(self.tokens):
            raise Unsupported(" ".join(self.tokens))
        return tree

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def binary(self, level):
        if level == len(self.LEVELS):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in self.LEVELS[level]:
            operator = self.tokens[self.position]
            self.position += 1
            left = ("bin", operator, left, self.binary(level + 1))
        return left

    def unary(self):
        token = self.peek()
        if token in ("!", "~"):
            self.position += 1
            return ("not" if token == "!" else "inv", self.unary())
        if token == "(":
            self.position += 1
            tree = self.binary(0)
            if self.peek() != ")":
                raise Unsupported(" ".join(self.tokens))
            self.position += 1
            return tree
        if token is None:
            raise Unsupported("empty expression")
        self.position += 1
        if re.match(r"[A-Za-z_]", token):
            if self.peek() == "[":
                index = self.tokens[self.position + 1]
                if self.tokens[self.position + 2] != "]":
                    raise Unsupported(f"{token}[{index}")
                self.position += 3
                return ("id", token, sv_number(index))
            return ("id", token, None)
        return ("num", sv_number(token))


def expression_text(tree):
    kind = tree[0]
    if kind == "id":
        return tree[1] + (f"[{tree[2]}]" if tree[2] is not None else "")
    if kind == "num":
        return str(tree[1])
    if kind in ("not", "inv"):
        return ("!" if kind == "not" else "~") + expression_text(tree[1])
    if kind == "bin":
        return f"({expression_text(tree[2])} {tree[1]} {expression_text(tree[3])})"
    if kind == "and":
        return " && ".join(expression_text(item) for item in tree[1]) if tree[1] else "1"
    if kind == "or":
        return " || ".join(expression_text(item) for item in tree[1]) if tree[1] else "0"
    raise Unsupported(kind)


def read_module(path):
    """Return a module's instances, constants and the enables of its always_ff variables."""
    with open(need(path)) as file:
        tokens = sv_tokens(file.read())
    instances = {}
    constants = {}
    enables = {}
    depth = 0
    position = 0
    openers = {"begin": 1, "end": -1, "fork": 1, "join": -1, "join_any": -1, "join_none": -1,
               "function": 1, "endfunction": -1, "task": 1, "endtask": -1, "case": 1, "casez": 1,
               "casex": 1, "endcase": -1}
    while position < len(tokens):
        token = tokens[position]
        depth += openers.get(token, 0)
        if token == "localparam":
            end = tokens.index(";", position)
            if "=" in tokens[position:end]:
                equals = tokens.index("=", position)
                name = tokens[equals - 1]
                try:
                    constants[name] = sv_number("".join(tokens[equals + 1:end]))
                except Unsupported:
                    pass
        elif token == "enum":
            close = tokens.index("}", position)
            value = 0
            members = tokens[tokens.index("{", position) + 1:close]
            index = 0
            while index < len(members):
                name = members[index]
                if index + 1 < len(members) and members[index + 1] == "=":
                    value = sv_number(members[index + 2])
                    index += 2
                constants[name] = value
                value += 1
                index += 2
        elif re.match(r"u_\w+$", token) and position + 1 < len(tokens) and tokens[position + 1] == "(":
            back = position - 1
            if tokens[back] == ")":
                level = 0
                while True:
                    level += {")": 1, "(": -1}.get(tokens[back], 0)
                    back -= 1
                    if level == 0:
                        break
                back -= 1
            instances[token] = tokens[back]
        elif token == "always_ff" and depth == 0:
            position = read_always(tokens, position, enables)
            continue
        position += 1
    return {"instances": instances, "constants": constants, "enables": enables}


def read_always(tokens, position, enables):
    """Read one always_ff block and add the paths to each variable that it assigns."""
    if tokens[position + 1] != "@" or tokens[position + 2] != "(":
        raise TableError(f"always_ff without a sensitivity list near token {position}")
    close = tokens.index(")", position)
    sensitivity = tokens[position + 3:close]
    edges = [sensitivity[index + 1] for index, word in enumerate(sensitivity) if word in ("posedge", "negedge")]
    resets = set(edges[1:])
    parser = Statements(tokens, close + 1, resets)
    paths = parser.statement([])
    for names, path in paths:
        for name in names:
            enables.setdefault(name, []).append(path)
    return parser.position


class Statements:
    """Walk the statements of a block, collecting (assigned names, conditions) pairs."""

    def __init__(self, tokens, position, resets):
        self.tokens = tokens
        self.position = position
        self.resets = resets

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise TableError(f"expected {expected}, found {token}")
        self.position += 1
        return token

    def group(self):
        self.take("(")
        start = self.position
        level = 1
        while level:
            level += {"(": 1, ")": -1}.get(self.tokens[self.position], 0)
            self.position += 1
        return self.tokens[start:self.position - 1]

    def condition(self, tokens):
        try:
            return Expression(tokens).parse()
        except (Unsupported, IndexError):
            return ("opaque", " ".join(tokens))

    def statement(self, path):
        token = self.tokens[self.position]
        if token == "begin":
            self.take()
            if self.tokens[self.position] == ":":
                self.position += 2
            found = []
            while self.tokens[self.position] != "end":
                found += self.statement(path)
            self.take("end")
            if self.position < len(self.tokens) and self.tokens[self.position] == ":":
                self.position += 2
            return found
        if token in ("unique", "priority", "unique0"):
            self.take()
            return self.statement(path)
        if token == "if":
            self.take()
            test = self.condition(self.group())
            is_reset = test[0] in ("not", "inv") and test[1][0] == "id" and test[1][1] in self.resets or (
                test[0] == "id" and test[1] in self.resets)
            then_path = None if is_reset else path + [(test, True)]
            found = self.statement(then_path if then_path is not None else [("reset", True)])
            if self.position < len(self.tokens) and self.tokens[self.position] == "else":
                self.take()
                found += self.statement(path if is_reset else path + [(test, False)])
            return found
        if token in ("case", "casez", "casex"):
            self.take()
            subject = self.condition(self.group())
            if token != "case":
                subject = ("opaque", token)
            found = []
            labels_seen = []
            while self.tokens[self.position] != "endcase":
                if self.tokens[self.position] == "default":
                    self.take()
                    if self.tokens[self.position] == ":":
                        self.take()
                    others = ("or", [("bin", "==", subject, label) for label in labels_seen])
                    found += self.statement(path + [(others, False)])
                    continue
                labels = []
                start = self.position
                level = 0
                while level or self.tokens[self.position] != ":":
                    level += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(self.tokens[self.position], 0)
                    if not level and self.tokens[self.position] == ",":
                        labels.append(self.condition(self.tokens[start:self.position]))
                        start = self.position + 1
                    self.position += 1
                labels.append(self.condition(self.tokens[start:self.position]))
                self.take(":")
                labels_seen += labels
                test = ("or", [("bin", "==", subject, label) for label in labels])
                found += self.statement(path + [(test, True)])
            self.take("endcase")
            return found
        if token == "for":
            self.take()
            self.group()
            return self.statement(path + [(("opaque", "for"), True)])
        # Take an assignment or any other simple statement
        start = self.position
        level = 0
        while level or self.tokens[self.position] != ";":
            level += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(self.tokens[self.position], 0)
            self.position += 1
        words = self.tokens[start:self.position]
        self.take(";")
        if "<=" not in words and "=" not in words:
            return []
        operator = words.index("<=") if "<=" in words else words.index("=")
        names = []
        level = 0
        for word in words[:operator]:
            level += {"[": 1, "]": -1}.get(word, 0)
            if level == 0 and re.match(r"[A-Za-z_]\w*$", word) and (not names or names[-1] != word):
                names.append(word)
        if words[0] != "{":
            names = names[:1]
        return [(names, path)]


def opaque(tree):
    if tree[0] == "opaque":
        return True
    if tree[0] in ("and", "or"):
        return any(opaque(item) for item in tree[1])
    if tree[0] in ("not", "inv"):
        return opaque(tree[1])
    if tree[0] == "bin":
        return opaque(tree[2]) or opaque(tree[3])
    return False


def variable_enable(paths):
    """Return the enable of a variable as an expression tree, 'every cycle', or None where unknown."""
    terms = []
    for path in paths:
        if path and path[0] == ("reset", True):
            continue
        if not path:
            return "every cycle"
        items = [test if polarity else ("not", test) for test, polarity in path]
        if any(opaque(item) for item in items):
            return None
        term = ("and", items) if len(items) > 1 else items[0]
        if term not in terms:
            terms.append(term)
    if not terms:
        return None
    return ("or", terms) if len(terms) > 1 else terms[0]


# Waveform of the workload run

def read_vcd_header(path):
    """Return the variables of every scope, the time unit in ns and the offset of the first change."""
    scopes = collections.defaultdict(dict)
    stack = []
    unit_ns = None
    with open(need(path)) as file:
        pending = ""
        while True:
            line = file.readline()
            if not line:
                break
            pending += line
            if "$end" not in line and not line.startswith("$enddefinitions"):
                continue
            words = pending.split()
            pending = ""
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if len(words) < 6:
                    fail(f"{path}: unparsed line {' '.join(words)}")
                width, code, name = int(words[2]), words[3], words[4]
                scopes[".".join(stack)].setdefault(name, (code, width, words[1]))
            elif words[0] == "$timescale":
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
                if not match:
                    fail(f"{path}: unparsed timescale {' '.join(words)}")
                unit_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            elif words[0] == "$enddefinitions":
                return scopes, unit_ns, file.tell()
    fail(f"{path}: no $enddefinitions")


def bit_changes(old, new, width):
    if old is None:
        return width
    if "x" not in old and "z" not in old and "x" not in new and "z" not in new:
        return bin(int(old, 2) ^ int(new, 2)).count("1")
    old = old.rjust(width, old[0] if old[0] in "xz" else "0")
    new = new.rjust(width, new[0] if new[0] in "xz" else "0")
    return sum(1 for a, b in zip(old, new) if a != b)


def count_activity(path, offset, unit_ns, window, clocks, groups, enables):
    """Count clock edges, group changes and toggles, and cycles with each enable high, in the window.

    clocks maps a clock name to its code; groups maps a key to (clock, [(code, width)]); enables maps
    a key to (clock, function of the values before the edge)."""
    start, stop = (value / unit_ns for value in window)
    values = {}
    watched = set(code for code in clocks.values())
    by_code = collections.defaultdict(list)
    for key, (clock, signals) in groups.items():
        for code, width in signals:
            by_code[code].append((key, width))
            watched.add(code)
    for clock, _, codes in enables.values():
        watched |= set(codes)
    edges = collections.Counter()
    changes = collections.Counter()
    toggles = collections.Counter()
    high = collections.Counter()
    clock_of_code = {code: name for name, code in clocks.items()}
    group_clock = {key: clock for key, (clock, _) in groups.items()}
    enables_by_clock = collections.defaultdict(list)
    for key, (clock, function, _) in enables.items():
        enables_by_clock[clock].append((key, function))

    def settle(time, pending):
        rising = [clock_of_code[code] for code in clock_of_code
                  if code in pending and values.get(code) == "0" and pending[code] == "1"]
        if rising and start <= time < stop:
            for clock in rising:
                edges[clock] += 1
                for key, function in enables_by_clock[clock]:
                    if function(values):
                        high[key] += 1
            touched = set()
            for code, new in pending.items():
                old = values.get(code)
                if old == new:
                    continue
                for key, width in by_code.get(code, ()):
                    if group_clock[key] in rising:
                        toggles[key] += bit_changes(old, new, width)
                        touched.add(key)
            for key in touched:
                changes[key] += 1
        values.update(pending)

    time = 0
    pending = {}
    with open(path) as file:
        file.seek(offset)
        for number, line in enumerate(file):
            head = line[:1]
            if head == "#":
                settle(time, pending)
                pending = {}
                time = int(line[1:])
                if time >= stop:
                    break
            elif head in "01xzXZ" and head:
                code = line[1:].rstrip("\n")
                if code in watched:
                    pending[code] = head.lower()
            elif head in "bB":
                value, _, code = line[1:].rstrip("\n").partition(" ")
                if code in watched:
                    pending[code] = value.lower()
            elif head in "rR" or line.startswith("$") or not line.strip():
                continue
            else:
                fail(f"{path}: unparsed line {line.strip()[:60]}")
        else:
            settle(time, pending)
    return edges, changes, toggles, high


def evaluator(tree, variables, constants):
    """Return a function of the waveform's values for an enable, and the codes that it reads."""
    codes = set()

    def build(node):
        kind = node[0]
        if kind == "num":
            value = node[1]
            return lambda values: value
        if kind == "id":
            name, index = node[1], node[2]
            if name in constants:
                value = constants[name] if index is None else (constants[name] >> index) & 1
                return lambda values: value
            if name not in variables:
                raise Unsupported(name)
            code = variables[name][0]
            codes.add(code)
            shift = index if index is not None else None

            def read(values):
                text = values.get(code, "0")
                number = int(text, 2) if text.isdigit() else int(re.sub(r"[xz]", "0", text), 2)
                return number if shift is None else (number >> shift) & 1
            return read
        if kind == "not":
            inner = build(node[1])
            return lambda values: 0 if inner(values) else 1
        if kind == "inv":
            inner = build(node[1])
            width = variables[node[1][1]][1] if node[1][0] == "id" and node[1][2] is None and node[1][1] in variables else 1
            mask = (1 << width) - 1
            return lambda values: ~inner(values) & mask
        if kind in ("and", "or"):
            items = [build(item) for item in node[1]]
            if kind == "and":
                return lambda values: int(all(item(values) for item in items))
            return lambda values: int(any(item(values) for item in items))
        if kind == "bin":
            left, right = build(node[2]), build(node[3])
            operations = {"==": lambda a, b: int(a == b), "!=": lambda a, b: int(a != b),
                          "<": lambda a, b: int(a < b), "<=": lambda a, b: int(a <= b),
                          ">": lambda a, b: int(a > b), ">=": lambda a, b: int(a >= b),
                          "&&": lambda a, b: int(bool(a) and bool(b)), "||": lambda a, b: int(bool(a) or bool(b)),
                          "&": lambda a, b: a & b, "|": lambda a, b: a | b, "^": lambda a, b: a ^ b}
            operation = operations[node[1]]
            return lambda values: operation(left(values), right(values))
        raise Unsupported(kind)

    function = build(tree)
    return (lambda values: bool(function(values))), codes


def enable_text(tree):
    text = expression_text(tree)
    while "!!" in text:
        text = text.replace("!!", "")
    if text.startswith("(") and text.endswith(")") and text.count("(") == 1:
        text = text[1:-1]
    return text


# Window and runs

def read_window(configs, sim_log, run):
    """Return the power window in ns that every configuration names, with the workload's figures resolved."""
    with open(need(sim_log)) as file:
        log = file.read()
    if not re.search(r"^BENCH PASS", log, re.M):
        fail(f"{sim_log}: the workload run did not pass")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)", log, re.M)}
    windows = set()
    for config in configs:
        with open(need(config), "rb") as file:
            power = tomllib.load(file).get("power", {})
        workload = power.get("workload", "workload")
        named = workload.split()
        if not all(word.replace("=", "-").strip("+") in run or word in run for word in named):
            fail(f"{config} takes its power from the run '{workload}', and the waveform is of '{run}'")
        bounds = []
        for key in ("from_ns", "to_ns"):
            value = power.get(key)
            if isinstance(value, str):
                if value not in figures:
                    fail(f"{config} takes {key} from FIGURE {value}, which {sim_log} does not print")
                value = figures[value]
            if not isinstance(value, (int, float)):
                fail(f"{config} sets no [power] {key}")
            bounds.append(float(value))
        windows.add(tuple(bounds))
    if len(windows) != 1:
        fail(f"the configurations set different power windows: {sorted(windows)}")
    window = windows.pop()
    if window[1] <= window[0]:
        fail(f"empty power window {window}")
    return window, figures


def read_run(level, run_dir, layout, window):
    """Check that a sign-off power run measured this layout on this window, and return its power."""
    report_path = need(os.path.join(run_dir, "report.json"))
    with open(report_path) as file:
        report = json.load(file)
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        fail(f"{report_path} has no figure power_mw")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    counted = [re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note) for note in notes]
    counted = [match for match in counted if match]
    if len(counted) != 1 or tuple(float(value) for value in counted[0].groups()) != window:
        fail(f"{report_path}: the power check counts no activity from {window[0]:g} to {window[1]:g} ns")
    inputs = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(f"/{level}.def")}
    with open(need(layout), "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    if list(inputs.values()) != [digest]:
        fail(f"{report_path} was not run on {layout}")
    # A top's run counts each hardened partition at its own run's power, when that run is there
    partitions = [match.group(1) for match in
                  (re.search(r"each (\S+) counts with the [\d.]+ mW of its own run", note) for note in notes) if match]
    return report_path, float(power_mw), partitions


# Register groups

def build_groups(design, bits, powers, scope, modules, top_module, variables_of):
    """Gather each always_ff variable's flip-flops with their clock, power and waveform signals."""
    groups = {}
    for row in bits:
        scopes, variable, _ = split_source(row["source"])
        root, gates = design.clock_of(row["instance"])
        recorded = re.match(r"behind the clock gate (\S+)", row["detail"])
        if (recorded.group(1) if recorded else None) != (gates[-1] if gates else None):
            fail(f"register {row['source']}: the record puts it behind {recorded.group(1) if recorded else 'no gate'}, "
                 f"the layout behind {gates[-1] if gates else 'none'}")
        key = (design.level, ".".join(scopes), variable, gates)
        group = groups.get(key)
        if group is None:
            vcd_scope = ".".join([scope] + scopes)
            variables = variables_of(vcd_scope)
            signals = [(code, width) for name, (code, width, _) in variables.items()
                       if name == variable or name.startswith(variable + "[")]
            if not signals:
                fail(f"register {row['source']} of {design.level} has no variable {variable} in scope {vcd_scope} "
                     "of the waveform")
            # Split an unpacked array by its first index, so that each direction's state shows apart
            elements = collections.defaultdict(list)
            names = [name for name in variables if name == variable or name.startswith(variable + "[")]
            if variable not in names:
                for name in names:
                    code, width, _ = variables[name]
                    elements[re.match(r"\[\d+\]", name[len(variable):]).group(0)].append((code, width))
            group = groups[key] = {"level": design.level, "unit": unit_of(design.level, row["source"]),
                                   "elements": dict(elements) if len(elements) > 1 else {},
                                   "name": ".".join(scopes + [variable]), "clock": root, "gates": gates,
                                   "bits": 0, "watts": 0.0, "signals": signals, "vcd_scope": vcd_scope,
                                   "module": module_at(modules, top_module, scopes), "variable": variable}
        group["bits"] += 1
        group["watts"] += powers[row["instance"]][1]
    return groups


def module_at(modules, top_module, scopes):
    """Return the module that holds a variable under these scopes, or None inside a generate block."""
    module = top_module
    for part in scopes:
        instances = modules.get(module, {}).get("instances", {})
        if part in instances:
            module = instances[part]
        elif re.match(r"\w+\[\d+\]$", part):
            module = None
            break
        else:
            fail(f"scope {part} is no instance of module {module}")
    return module


def percent(value):
    return f"{100 * value:5.1f}"


def main():
    parser = argparse.ArgumentParser(description="Share out the peak window's power by unit and clock, and "
                                                 "measure each register group's activity.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "RUN_DIR", "NETLIST", "RECORD"),
                        help="a level: its sign-off power run, routed netlist and synthesis register record "
                             "(the top first, then its partitions)")
    parser.add_argument("--config", action="append", required=True, help="sign-off configurations with [power]")
    parser.add_argument("--designs", required=True, help="the folder of the design descriptions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--sim-log", required=True)
    parser.add_argument("--run", required=True, help="the workload run's name and plusargs")
    parser.add_argument("--top", type=int, default=20, help="register groups in the bank-wide list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--command", default="make power-table", help="the command named in the summary")
    args = parser.parse_args()

    # Read the window and the runs
    window, figures = read_window(args.config, args.sim_log, args.run)
    progress(f"window {window[0]:g} to {window[1]:g} ns of the run {args.run}")
    liberty = read_liberty(args.liberty)
    descriptions = {}
    for level, *_ in args.level:
        with open(need(os.path.join(args.designs, f"{level}.json"))) as file:
            descriptions[level] = json.load(file)
    top_level = args.level[0][0]
    bench_top = descriptions[top_level]["bench"]["top"]
    modules = {}
    for path in descriptions[top_level]["files"]:
        name = os.path.splitext(os.path.basename(path))[0]
        modules[name] = read_module(path)
    progress(f"read {len(modules)} RTL modules")
    scopes, unit_ns, offset = read_vcd_header(args.vcd)

    def variables_of(scope):
        if scope not in scopes:
            fail(f"{args.vcd} has no scope {scope}")
        return scopes[scope]

    levels = []
    for level, run_dir, netlist, record in args.level:
        # Take the partition's place in the bench from its description, and count its copies in the top
        instance = descriptions[level]["bench"].get("instance", "dut") if level != top_level else "dut"
        scope = f"{bench_top}.{instance}"
        layout = os.path.join(os.path.dirname(netlist), f"{level}.def")
        report, power_mw, partitions = read_run(level, run_dir, layout, window)
        progress(f"{level}: {power_mw:.2f} mW in {report}")
        design = Design(level, netlist, liberty)
        # Take the partitions that the run counted at their own runs' power off the level's figure
        for partition in partitions:
            given = [entry for entry in args.level if entry[0] == partition]
            if len(given) != 1:
                fail(f"{report} counts {partition} at its own run, and no --level names that run")
            layout_of = os.path.join(os.path.dirname(given[0][2]), f"{partition}.def")
            _, partition_mw, _ = read_run(partition, given[0][1], layout_of, window)
            inside = sum(1 for item in design.instances.values() if item["cell"] == partition)
            if not inside:
                fail(f"{report} counts {partition}, which {level} does not hold")
            progress(f"{level}: {inside} x {partition_mw:.3f} mW of {partition} taken off the run's figure")
            power_mw -= inside * partition_mw
        copies = 1
        if levels:
            copies = sum(1 for item in levels[0]["design"].instances.values() if item["cell"] == level)
            if not copies:
                fail(f"the top {top_level} holds no instance of {level}")
        bits = read_record(record, design)
        progress(f"{level}: {len(design.instances)} instances, {len(bits)} registers in {record}, "
                 f"{len(design.clock_cells)} buffers on clock nets")
        tsv, powers = read_instances(run_dir)
        shares = attribute(design, bits, powers)
        total = sum(sum(categories.values()) for categories in shares["units"].values())
        if abs(1000 * total - power_mw) > 0.001 * power_mw:
            fail(f"{tsv} adds up to {1000 * total:.3f} mW, where {report} gives {power_mw:.3f} mW")
        groups = build_groups(design, bits, powers, scope, modules, level, variables_of)
        levels.append({"level": level, "run": run_dir, "power_mw": power_mw, "design": design, "bits": bits,
                       "shares": shares, "groups": groups, "scope": scope, "copies": int(copies),
                       "powers": powers})
        progress(f"{level}: {len(groups)} register groups")

    # Set up what the waveform must count
    clock_names = sorted({group["clock"] for entry in levels for group in entry["groups"].values()})
    clocks = {}
    for name in clock_names:
        variables = variables_of(levels[0]["scope"])
        if name not in variables:
            fail(f"{args.vcd} has no clock {name} in {levels[0]['scope']}")
        clocks[name] = variables[name][0]
    counted = {}
    enables = {}
    gate_scopes = {}
    for entry in levels:
        for key, group in entry["groups"].items():
            counted[key] = (group["clock"], group["signals"])
            for element, signals in group["elements"].items():
                counted[(key, element)] = (group["clock"], signals)
            for gate in group["gates"]:
                gate_scope = ".".join([entry["scope"]] + gate.split(".")[:-1])
                variables = variables_of(gate_scope)
                if "enable" not in variables:
                    fail(f"clock gate {gate} has no enable in scope {gate_scope} of the waveform")
                code = variables["enable"][0]
                gate_scopes[(entry["level"], gate)] = gate_scope
                enables[("gate", entry["level"], gate)] = (group["clock"], lambda values, code=code: values.get(code) == "1", [code])
                upstream = [variables_of(".".join([entry["scope"]] + each.split(".")[:-1]))["enable"][0]
                            for each in group["gates"][:group["gates"].index(gate) + 1]]
                enables[("runs", entry["level"], gate)] = (
                    group["clock"], lambda values, codes=upstream: all(values.get(code) == "1" for code in codes), upstream)
            if group["gates"]:
                codes = [variables_of(gate_scopes[(entry["level"], gate)])["enable"][0] for gate in group["gates"]]
                enables[("chain", key)] = (group["clock"], lambda values, codes=codes: all(values.get(code) == "1" for code in codes), codes)
            group["enable"] = None
            if group["module"] is None:
                continue
            paths = modules.get(group["module"], {}).get("enables", {}).get(group["variable"])
            tree = variable_enable(paths) if paths else None
            if tree is None or tree == "every cycle":
                continue
            try:
                function, codes = evaluator(tree, variables_of(group["vcd_scope"]), modules[group["module"]]["constants"])
            except Unsupported:
                continue
            group["enable"] = enable_text(tree)
            if group["gates"]:
                chain, chain_codes = enables[("chain", key)][1:]
                enables[("rtl", key)] = (group["clock"], lambda values, function=function, chain=chain: chain(values) and function(values),
                                         list(codes) + list(chain_codes))
            else:
                enables[("rtl", key)] = (group["clock"], function, codes)
    # Join the gates of a variable whose bits sit behind several of them, such as one gate an entry
    shared = collections.defaultdict(list)
    for entry in levels:
        for key in entry["groups"]:
            shared[key[:3]].append(key)
    for variable_key, keys in shared.items():
        if len(keys) > 1 and all(("chain", key) in enables for key in keys):
            clock = enables[("chain", keys[0])][0]
            functions = [enables[("chain", key)][1] for key in keys]
            codes = sorted({code for key in keys for code in enables[("chain", key)][2]})
            enables[("union",) + variable_key] = (clock, lambda values, functions=functions: any(function(values) for function in functions),
                                                  codes)
    progress(f"counting {len(counted)} register groups and {len(enables)} enables in {args.vcd}")
    edges, changes, toggles, high = count_activity(args.vcd, offset, unit_ns, window, clocks, counted, enables)
    for name in clock_names:
        if not edges[name]:
            fail(f"{args.vcd}: no edge of {name} in the window")
    progress("cycles in the window: " + ", ".join(f"{name} {edges[name]}" for name in clock_names))

    # Work out each group's duties
    for entry in levels:
        for key, group in entry["groups"].items():
            cycles = edges[group["clock"]]
            width = sum(width for _, width in group["signals"])
            group["clock_duty"] = high[("chain", key)] / cycles if group["gates"] else 1.0
            group["change_duty"] = changes[key] / cycles
            group["toggle_rate"] = toggles[key] / (width * cycles)
            group["enable_duty"] = high[("rtl", key)] / cycles if group["enable"] else None
            group["recoverable"] = group["bits"] * (group["clock_duty"] - group["change_duty"])
            # Weight each element's change share by its width in the RTL, since the record may name array bits flat
            group["element_duties"] = {element: changes[(key, element)] / cycles for element in group["elements"]}
            mean_change = sum(duty * sum(bits for _, bits in group["elements"][element]) / width
                              for element, duty in group["element_duties"].items()) if group["elements"] else group["change_duty"]
            group["element_recoverable"] = group["bits"] * (group["clock_duty"] - mean_change)
            # A variable split over several gates changes whenever one of its parts loads
            group["shared"] = len(shared[key[:3]]) > 1
            bound = group["clock_duty"]
            if group["shared"]:
                union = ("union",) + key[:3]
                bound = high[union] / cycles if union in enables else 1.0
                group["name"] += "*"
            if group["change_duty"] > bound + 1e-9:
                fail(f"{group['name']} of {entry['level']} changes in more cycles than its clock runs")

    lines = write_tables(args, levels, window, figures, edges, high, gate_scopes)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    progress(f"wrote {args.out}")
    if args.summary:
        summary = lines
        cut = summary.index("Register groups by unit") if "Register groups by unit" in summary else len(summary)
        with open(args.summary, "w") as file:
            file.write(f"Summary of {args.out}, written by {args.command} (scripts/power_table.py)\n\n")
            file.write("\n".join(summary[:cut]).rstrip() + "\n")
        progress(f"wrote {args.summary}")
    return 0


def write_tables(args, levels, window, figures, edges, high, gate_scopes):
    lines = ["Power table of the peak window", "=============================="]
    own, partition = levels[0], levels[1:]
    cycles = ", ".join(f"{name} {count} cycles" for name, count in sorted(edges.items()))
    lines.append(f"window: {window[0]:g} to {window[1]:g} ns ({window[1] - window[0]:g} ns), {cycles}")
    lines.append(f"activity of the register groups: RTL simulation of the run {args.run}, waveform {args.vcd}")
    for entry in levels:
        lines.append(f"power of {entry['level']}: {entry['power_mw']:.2f} mW, sign-off power run {entry['run']}")
    bank_mw = sum(entry["copies"] * entry["power_mw"] for entry in partition)
    own_mw = 1000 * sum(sum(categories.values()) for unit, categories in own["shares"]["units"].items()
                        if unit != PARTITIONS)
    lines.append(f"bank: {own_mw:.2f} mW of the top's own cells and " + " and ".join(
        f"{entry['copies']} x {entry['power_mw']:.2f} mW of {entry['level']}" for entry in partition) +
        f", {own_mw + bank_mw:.2f} mW in all")
    sram_mw = 1000 * sum(entry["copies"] * sum(categories.get("SRAMs", 0) for categories in entry["shares"]["units"].values())
                         for entry in levels)
    lines.append(f"estimate: the SRAMs draw {sram_mw:.2f} mW ({100 * sram_mw / (own_mw + bank_mw):.1f}%) of it, from the "
                 "kit's typical SRAM views, which give one fixed energy for each access")

    # Units of each level
    for entry in reversed(levels):
        shares = entry["shares"]
        level_mw = 1000 * sum(sum(categories.values()) for unit, categories in shares["units"].items()
                              if unit != PARTITIONS)
        name = entry["level"] + (f" (per copy, {entry['scope'].split('.')[-1]} measured)" if entry["copies"] > 1 else ", own cells")
        lines += ["", f"Units of {name}, mW", ""]
        lines.append(f"  {'unit':26s} {'flops':>6s} " + " ".join(f"{category:>13s}" for category in CATEGORIES) +
                     f" {'total':>8s} {'share':>6s} {'bank':>6s}")
        rows = sorted(((unit, categories) for unit, categories in shares["units"].items() if unit != PARTITIONS),
                      key=lambda item: -sum(item[1].values()))
        rows = [(unit, categories) for unit, categories in rows
                if sum(categories.values()) >= VISIBLE_W or shares["flops"].get(unit, 0)]
        for unit, categories in rows:
            unit_mw = 1000 * sum(categories.values())
            lines.append(f"  {unit:26s} {shares['flops'].get(unit, 0):6d} " +
                         " ".join(f"{1000 * categories.get(category, 0):13.3f}" for category in CATEGORIES) +
                         f" {unit_mw:8.3f} {100 * unit_mw / level_mw:5.1f}% "
                         f"{100 * entry['copies'] * unit_mw / (own_mw + bank_mw):5.1f}%")
        totals = collections.defaultdict(float)
        for unit, categories in rows:
            for category, watts in categories.items():
                totals[category] += watts
        lines.append(f"  {'total':26s} {sum(shares['flops'].values()):6d} " +
                     " ".join(f"{1000 * totals.get(category, 0):13.3f}" for category in CATEGORIES) +
                     f" {level_mw:8.3f} 100.0% {100 * entry['copies'] * level_mw / (own_mw + bank_mw):5.1f}%")
        lines.append(f"  logic whose fan-out reaches several units, shared out evenly: {1000 * shares['split_w']:.3f} mW")
        count = shares["loose"][0]
        lines.append(f"  unattributed logic, with no register, SRAM or port on either side: {count} "
                     f"cell{'' if count == 1 else 's'}, {1000 * shares['loose'][1]:.3f} mW")
        unplaced = sum(shares["unplaced"].values())
        lines.append(f"  cells of the run that the netlist lacks ({', '.join(sorted(shares['unplaced']))}): "
                     f"{1000 * unplaced:.6f} mW")

    # The top's own power by clock
    shares = own["shares"]
    lines += ["", f"Own cells of {own['level']} by clock, mW", ""]
    lines.append(f"  {'clock':26s} {'flops':>6s} " + " ".join(f"{category:>13s}" for category in CATEGORIES) +
                 f" {'total':>8s} {'share':>6s}")
    rows = sorted(((clock, categories) for clock, categories in shares["clocks"].items()
                   if clock != PARTITIONS and (sum(categories.values()) >= VISIBLE_W or shares["clock_flops"].get(clock, 0))),
                  key=lambda item: -sum(item[1].values()))
    for clock, categories in rows:
        clock_mw = 1000 * sum(categories.values())
        lines.append(f"  {clock:26s} {shares['clock_flops'].get(clock, 0):6d} " +
                     " ".join(f"{1000 * categories.get(category, 0):13.3f}" for category in CATEGORIES) +
                     f" {clock_mw:8.3f} {100 * clock_mw / own_mw:5.1f}%")

    # Clock gates
    lines += ["", "Clock gates", ""]
    lines.append("  enable: share of cycles with the gate's enable high; runs: share in which its output clock runs,")
    lines.append("  with the gates before it; tree: clock buffers behind the gate; flops: those that it clocks directly")
    lines.append("")
    lines.append(f"  {'level':12s} {'gate':40s} {'clock':9s} {'flops':>6s} {'enable':>7s} {'runs':>7s} {'gate mW':>8s} "
                 f"{'tree mW':>8s} {'flops mW':>9s}")
    for entry in reversed(levels):
        design = entry["design"]
        powers = entry["powers"]
        for gate in sorted(name for name, instance in design.instances.items() if instance["kind"] == "gate"):
            flops = [row["instance"] for row in entry["bits"] if design.clock_of(row["instance"])[1][-1:] == (gate,)]
            tree = sum(powers[name][1] for name, gates in design.cell_gates.items() if gates[-1:] == (gate,))
            clock = design.clock_of(gate)[0]
            measured = (entry["level"], gate) in gate_scopes
            duty_text = percent(high[("gate", entry["level"], gate)] / edges[clock]) + "%" if measured else "    -"
            runs_text = percent(high[("runs", entry["level"], gate)] / edges[clock]) + "%" if measured else "    -"
            lines.append(f"  {entry['level']:12s} {gate:40s} {clock:9s} {len(flops):6d} {duty_text:>7s} {runs_text:>7s} "
                         f"{1000 * powers[gate][1]:8.3f} {1000 * tree:8.3f} {1000 * sum(powers[name][1] for name in flops):9.3f}")

    # Bank-wide list
    every = [group for entry in levels for group in entry["groups"].values()]
    copies = {entry["level"]: entry["copies"] for entry in levels}
    ranked = sorted(every, key=lambda group: -copies[group["level"]] * group["element_recoverable"])[:args.top]
    lines += ["", f"The {len(ranked)} register groups with the most recoverable clock power in the bank, by element", ""]
    lines += LEGEND
    lines += ["  x: copies in the bank; figure, element and mW count every copy", ""]
    lines.append(group_header())
    for rank, group in enumerate(ranked, 1):
        lines.append(group_line(group, copies[group["level"]], rank))
    lines.append(f"  all {len(every)} groups of the bank: figure "
                 f"{sum(copies[group['level']] * group['recoverable'] for group in every):.1f}, element "
                 f"{sum(copies[group['level']] * group['element_recoverable'] for group in every):.1f}, "
                 f"{sum(copies[group['level']] * group['bits'] for group in every)} flip-flops")

    # Groups of each unit
    lines += ["", "Register groups by unit", ""] + LEGEND + [
        "  an element row gives the RTL width and change share of one element of an unpacked array"]
    for entry in reversed(levels):
        by_unit = collections.defaultdict(list)
        for group in entry["groups"].values():
            by_unit[group["unit"]].append(group)
        for unit in sorted(by_unit, key=lambda unit: -sum(group["element_recoverable"] for group in by_unit[unit])):
            groups = sorted(by_unit[unit], key=lambda group: -group["element_recoverable"])
            flops = sum(group["bits"] for group in groups)
            lines += ["", f"  {entry['level']} {unit}: {flops} flip-flops in {len(groups)} groups, figure "
                      f"{sum(group['recoverable'] for group in groups):.1f}, element "
                      f"{sum(group['element_recoverable'] for group in groups):.1f}, "
                      f"{1000 * sum(group['watts'] for group in groups):.3f} mW", ""]
            lines.append(group_header(False) + "  enable")
            for group in groups:
                lines.append(group_line(group, 1, "", False) + f"  {shorten(group['enable'] or '-', 100)}")
                for element, duty in sorted(group["element_duties"].items(), key=lambda item: int(item[0][1:-1])):
                    bits = sum(width for _, width in group["elements"][element])
                    lines.append(f"      {'  ' + element:46s} {'':26s} {bits:5d} {'':3s} {'':6s} {percent(duty):>6s}")
        lines += ["", f"  {entry['level']}: {sum(group['bits'] for group in entry['groups'].values())} flip-flops "
                  f"in {len(entry['groups'])} groups"]
    return lines


LEGEND = [
    "  clock: share of the window's cycles in which the group's clock runs (the clock gate's enable, else 100%)",
    "  change: share of cycles in which a bit of the group changes; toggle: toggles per bit and cycle",
    "  enable: share of cycles in which the RTL's enable of the variable is high and its clock runs, where if and",
    "  case statements give that enable; figure: bits x (clock - change); element: bits x (clock - the mean change",
    "  share of the elements of an unpacked array, weighted by their RTL width); mW: the group's flip-flops;",
    "  *: the variable's bits sit behind several gates, one group each, and change counts the whole variable"]


def shorten(text, length):
    return text if len(text) <= length else text[:length - 3] + "..."


def group_line(group, copies, rank, level=True):
    clock = group["gates"][-1].split(".")[-2] if group["gates"] else group["clock"]
    enable = percent(group["enable_duty"]) if group["enable_duty"] is not None else "    -"
    name = group["name"] if len(group["name"]) <= 46 else "..." + group["name"][-43:]
    return (f"  {str(rank):>3s} " + (f"{group['level']:12s} " if level else "") +
            f"{name:46s} {clock:26s} {group['bits']:5d} {copies:3d} "
            f"{percent(group['clock_duty']):>6s} {percent(group['change_duty']):>6s} {group['toggle_rate']:6.3f} "
            f"{enable:>6s} {copies * group['recoverable']:7.1f} {copies * group['element_recoverable']:7.1f} "
            f"{1000 * copies * group['watts']:7.3f}")


def group_header(level=True):
    return (f"  {'':3s} " + (f"{'level':12s} " if level else "") + f"{'group':46s} {'clock':26s} {'bits':>5s} "
            f"{'x':>3s} {'clock':>6s} {'change':>6s} {'toggle':>6s} {'enable':>6s} {'figure':>7s} {'element':>7s} {'mW':>7s}")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError, ValueError, KeyError) as error:
        print(f"power table: FAIL {error}")
        sys.exit(1)
