#!/usr/bin/env python3
"""Functional ECO of run r17: the database edits that bring a routed netlist to a newly synthesized one.

make no longer calls this engine: from run r18 the layout tool's own netlist update brings the
database to the target of flow/eco_target.py, which uses the netlist reader and Liberty functions here.

Both netlists are simulated on the same random values of their leaves (register and macro outputs,
input ports), so that every net has a signature however synthesis or the layout's repair built it.
A sink (register, clock gate or macro input, output port) whose net has another signature in the
new netlist, or depends on a register that the layout lacks, has changed. Its fan-in cone is copied
from the new netlist down to the first nets whose signature the layout already has, and the gates
that the rewiring leaves without loads are removed. Signatures can only suggest that two nets are
equal, so the result must pass the equivalence check against the new RTL.
"""

import argparse
import csv
import hashlib
import json
import random
import re
import sys
import threading
from collections import defaultdict

SEQUENTIAL_INPUTS = ("D", "RESET_B", "SET_B", "GATE", "GATE_N", "DE")
SCAN_PINS = ("SCD", "SCE")
CLOCK_PINS = ("CLK", "CLK_N")


def fail(message):
    sys.exit(f"eco_patch: {message}")


# liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
            if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
                cell["sequential"] = True
            if "clock_gating_integrated_cell" in body:
                cell["clock_gate"] = True
            bus_bodies = []
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                bits = re.search(r"\bpin\s*\(\s*\w+\[(\d+):(\d+)\]", bus_body)
                if direction is None or bits is None:
                    fail(f"{name}: bus {bus.group(1)} unparsed")
                high, low = int(bits.group(1)), int(bits.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    if direction.group(1) == "input":
                        cell["inputs"].append(f"{bus.group(1)}[{bit}]")
                    else:
                        cell["outputs"][f"{bus.group(1)}[{bit}]"] = None
                bus_bodies.append(bus_body)
            for bus_body in bus_bodies:
                body = body.replace(bus_body, "")
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            if name.endswith("__conb_1"):
                cell["outputs"] = {"HI": "1", "LO": "0"}
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced braces in a Liberty file")


TABLES = {}
PATTERNS = 3 * 32768
MASK = (1 << PATTERNS) - 1
# a net whose signature has fewer ones or zeros than this is never taken for an existing net
INFORMATIVE = 48


def compile_function(function, inputs):
    key = (function, tuple(inputs))
    if key not in TABLES:
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        unknown = set(re.findall(r"\b([A-Za-z_]\w*)\b", expression)) - set(inputs)
        if unknown:
            fail(f"function {function!r} names {sorted(unknown)}")
        expression = re.sub(r"\b1\b", "MASK", expression)
        TABLES[key] = eval(f"lambda {', '.join(inputs)}: ({expression}) & MASK", {"MASK": MASK})
    return TABLES[key]


# verilog
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\(|\)|;|,|\.|\S")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def gate_key(function, inputs, input_nets):
    """The function over the nets it reads, the same for any order, size or pin swap."""
    count = len(inputs)
    size = 1 << count
    masks = []
    for position in range(count):
        mask = 0
        for row in range(size):
            if row >> position & 1:
                mask |= 1 << row
        masks.append(mask)
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "FULL", expression)
    table = eval(f"lambda {', '.join(inputs)}: ({expression}) & FULL", {"FULL": (1 << size) - 1})(*masks)
    variables = sorted(set(input_nets))
    merged = 0
    for row in range(1 << len(variables)):
        assignment = 0
        for position, net in enumerate(input_nets):
            if row >> variables.index(net) & 1:
                assignment |= 1 << position
        if table >> assignment & 1:
            merged |= 1 << row
    return (merged, tuple(variables))


def read_netlist(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if module is None:
        fail(f"{path}: no module")
    body = module.group(3)
    ports = {}
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = width.group(3) if width else rest
            for name in [item.strip() for item in names.split(",") if item.strip()]:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not handled")
        match = re.match(r"\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                items = [item.strip() + " " for item in value[1:-1].split(",")]
                for position, item in enumerate(items):
                    pins[f"{pin.group(1)}[{len(items) - 1 - position}]"] = net_name(item)
            elif value:
                pins[pin.group(1)] = net_name(pin.group(2))
        instances[name] = (master, pins)
    return ports, instances


def split_statements(body):
    statement = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            statement.append(body[index:end + 1])
            index = end + 1
            continue
        if character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)
        index += 1


class Netlist:
    def __init__(self, label, ports, instances, cells, macros):
        self.label = label
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.diodes = defaultdict(list)
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            physical = cell is not None and not cell["outputs"]
            for pin, net in pins.items():
                if cell is not None and pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif cell is None and master in macros and pin in macros[master]["outputs"]:
                    self.driver[net] = (name, pin)
                elif physical:
                    self.diodes[net].append(name)
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}
        self.tainted = {}

    def kind(self, name):
        master = self.instances[name][0]
        if master in self.macros:
            return "macro"
        cell = self.cells.get(master)
        if cell is None:
            fail(f"{self.label}: no Liberty view of {master}")
        if cell["clock_gate"]:
            return "clock_gate"
        if cell["sequential"]:
            return "register"
        if not cell["outputs"]:
            return "physical"
        return "gate"

    def evaluate(self, net, leaf_value, new_leaves, signature=None, overrides=None):
        own = signature is None
        signature = self.signature if own else signature
        visiting = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in signature:
                stack.pop()
                continue
            if overrides and current in overrides:
                signature[current] = overrides[current]
                stack.pop()
                continue
            leaf = None
            if current in self.ports and self.ports[current] == "input":
                leaf = ("port", current)
            elif current not in self.driver:
                leaf = ("undriven", self.label, current)
            else:
                name, pin = self.driver[current]
                if self.kind(name) != "gate":
                    leaf = ("leaf", name, pin)
            if leaf is not None:
                signature[current] = leaf_value(leaf)
                if own:
                    self.tainted[current] = leaf[0] == "leaf" and leaf[1] in new_leaves
                stack.pop()
                continue
            master, pins = self.instances[name]
            cell = self.cells[master]
            inputs = [pins.get(input_pin) for input_pin in cell["inputs"]]
            if any(input_net is None for input_net in inputs):
                fail(f"{self.label}: {name} has an open input")
            missing = [input_net for input_net in inputs if input_net not in signature]
            if missing:
                if current in visiting:
                    fail(f"{self.label}: combinational loop through {current}")
                visiting.add(current)
                stack.extend(missing)
                continue
            visiting.discard(current)
            function = cell["outputs"][pin]
            if function is None:
                fail(f"{self.label}: {master}/{pin} has no function")
            evaluate = compile_function(function, cell["inputs"])
            signature[current] = evaluate(*[signature[input_net] for input_net in inputs])
            if own:
                self.tainted[current] = any(self.tainted[input_net] for input_net in inputs)
            stack.pop()
        return signature[net]


def leaf_values():
    """Each leaf takes three blocks of patterns: even odds, mostly 1 and mostly 0, so that a net that
    differs only where a wide conjunction holds (a saturated counter, say) differs here too."""
    cache = {}
    block = PATTERNS // 3

    def value(leaf):
        if leaf[0] == "undriven":
            return 0
        if leaf not in cache:
            digest = hashlib.sha256(repr(leaf).encode()).digest()
            source = random.Random(digest)
            even = source.getrandbits(block)
            words = [source.getrandbits(block) for _ in range(8)]
            high = words[0] | words[1] | words[2] | words[3]
            low = words[4] & words[5] & words[6] & words[7]
            cache[leaf] = even | (high << block) | (low << (2 * block))
        return cache[leaf]
    return value


def biased_leaf_values():
    """Leaves that are mostly 1 or mostly 0, so that wide conjunctions, rare under even odds, show."""
    plain = leaf_values()
    cache = {}

    def value(leaf):
        if leaf[0] == "undriven":
            return 0
        if leaf not in cache:
            digest = hashlib.sha256(repr(("biased", leaf)).encode()).digest()
            source = random.Random(digest)
            words = [source.getrandbits(PATTERNS) for _ in range(3)]
            cache[leaf] = (words[0] | words[1] | words[2]) if digest[0] & 1 else (words[0] & words[1] & words[2])
        return cache[leaf]
    return value


def informative(signature):
    ones = bin(signature).count("1")
    return INFORMATIVE <= ones <= PATTERNS - INFORMATIVE


def scan_master(master, scan_map):
    for pattern, replacement in scan_map:
        if re.fullmatch(pattern, master):
            return re.sub(pattern, replacement, master)
    fail(f"no scan flop for {master}")


def read_def_locations(path):
    locations = {}
    text = open(path).read()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if components is None:
        fail(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components.group(1)):
        locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


def tcl_word(text):
    return "{" + text + "}"


def is_buffer(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return 0
    master = netlist.instances[driver[0]][0]
    return 1 if re.search(r"__(buf|clkbuf|dlygate|clkdlybuf|bufbuf)_", master) else 0


def sink_pins(netlist, name):
    master = netlist.instances[name][0]
    kind = netlist.kind(name)
    if kind == "macro":
        return [pin for pin in netlist.macros[master]["inputs"] if not pin.startswith("clk")]
    pins = [pin for pin in netlist.cells[master]["inputs"] if pin not in CLOCK_PINS and pin not in SCAN_PINS]
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database as DEF")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--scan-map", nargs="+", required=True, help="PLAIN_REGEX=SCAN pairs")
    parser.add_argument("--chains", required=True, help="scan chain table of the layout")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--neutral", type=int, choices=(0, 1), required=True,
                        help="the value of the new registers under which the new logic acts as the old")
    parser.add_argument("--new-cones", nargs="*", default=[],
                        help="patterns of sink instances that take their whole new cone")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_2")
    parser.add_argument("--tie", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    macros = {}
    for name, cell in read_liberty(arguments.macro_lib).items():
        macros[name] = {"inputs": cell["inputs"], "outputs": list(cell["outputs"])}
    scan_map = [tuple(item.split("=", 1)) for item in arguments.scan_map]

    old = Netlist("layout", *read_netlist(arguments.layout, cells), cells, macros)
    new = Netlist("synthesis", *read_netlist(arguments.synth, cells), cells, macros)
    locations = read_def_locations(arguments.def_file)
    value = leaf_values()

    new_registers = sorted(name for name in new.instances
                           if new.kind(name) not in ("gate", "physical") and name not in old.instances)
    for name in new_registers:
        if new.kind(name) != "register":
            fail(f"new {new.kind(name)} {name} is not handled")
    removed_registers = [name for name in old.instances if old.kind(name) == "register"
                         and name not in new.instances and "lockup" not in name]
    if removed_registers:
        fail(f"registers removed by the change are not handled: {removed_registers[:5]}")
    new_leaves = set(new_registers)

    # clock gates by the registers that they gate, because synthesis numbers them anew; a gate of the
    # layout whose registers lost their gate in the new netlist, which holds their enables in the
    # registers' inputs instead, is kept open
    def gated_registers(netlist, gate):
        registers = set()
        stack = [netlist.instances[gate][1].get("GCLK")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads.get(net, []):
                kind = netlist.kind(name)
                if kind == "register" and pin in CLOCK_PINS:
                    registers.add(name)
                elif kind == "gate":
                    master, pins = netlist.instances[name]
                    stack.extend(pins[output] for output in netlist.cells[master]["outputs"] if output in pins)
        return frozenset(registers)

    old_gates = {name: gated_registers(old, name) for name in old.instances if old.kind(name) == "clock_gate"}
    new_gates = {name: gated_registers(new, name) for name in new.instances if new.kind(name) == "clock_gate"}
    gate_of = {}
    for name, registers in sorted(new_gates.items()):
        overlap = {old_name: len(registers & old_registers) for old_name, old_registers in old_gates.items()
                   if old_name not in gate_of.values()}
        best = max(overlap, key=overlap.get) if overlap else None
        if best is None or overlap[best] == 0:
            fail(f"the new clock gate {name} gates no register that a gate of the layout gates")
        gate_of[name] = best
    new_gate_of_register = {register: name for name, registers in new_gates.items() for register in registers}
    old_gate_names = {old_name: name for name, old_name in gate_of.items()}
    opened = []
    for old_name, registers in sorted(old_gates.items()):
        if old_name not in old_gate_names:
            if any(register in new_gate_of_register for register in registers):
                fail(f"the registers of the layout's clock gate {old_name} are gated otherwise in the new netlist")
            opened.append(old_name)
            continue

        # a register may move between gates of one enable, which changes nothing
        name = old_gate_names[old_name]
        enable = new.evaluate(new.instances[name][1]["GATE"], value, new_leaves)
        for register in registers:
            other = new_gate_of_register.get(register)
            if other is None or new.evaluate(new.instances[other][1]["GATE"], value, new_leaves) != enable:
                fail(f"{register} is gated by {old_name} in the layout, and by a gate of another enable in the new netlist")

    # sinks of the new netlist against the same pins of the layout
    sinks = []
    for new_name in sorted(new.instances):
        if new.kind(new_name) in ("gate", "physical") or new_name in new_leaves:
            continue
        name = gate_of.get(new_name, new_name)
        if name not in old.instances or old.kind(name) != new.kind(new_name):
            fail(f"{new_name} is a {new.kind(new_name)} in the new netlist and not in the layout")
        for pin in sink_pins(new, new_name):
            new_net = new.instances[new_name][1].get(pin)
            old_net = old.instances[name][1].get(pin)
            if new_net is None or old_net is None:
                fail(f"{name}/{pin} is open in one netlist")
            sinks.append((name, pin, new_net, old_net))
    changed = []
    for sink in sinks:
        signature = new.evaluate(sink[2], value, new_leaves)
        if new.tainted[sink[2]] or signature != old.evaluate(sink[3], value, set()):
            changed.append(sink)
    for port, direction in new.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        if port not in old.ports:
            fail(f"new output port {port}")
        if new.tainted.get(port) or new.evaluate(port, value, new_leaves) != old.evaluate(port, value, set()):
            fail(f"output port {port} changed, which the ECO does not handle")

    # the layout's nets by signature, an unbuffered driver first
    old_by_signature = defaultdict(list)
    for net in list(old.driver) + [port for port, direction in old.ports.items() if direction == "input"]:
        signature = old.evaluate(net, value, set())
        if informative(signature):
            old_by_signature[signature].append(net)
    for nets in old_by_signature.values():
        nets.sort(key=lambda net: (is_buffer(old, net), net))

    # where the change enters: the lowest nets that depend on the new registers and that, with those
    # registers at the neutral value, equal a net of the layout; that net's loads take the new net
    neutral_signature = {}
    neutral = MASK if arguments.neutral == 1 else 0

    def neutral_value(leaf):
        return neutral if leaf[0] == "leaf" and leaf[1] in new_leaves else value(leaf)

    def tainted_inputs(net):
        driver = new.driver.get(net)
        if driver is None or new.kind(driver[0]) != "gate":
            return []
        master, pins = new.instances[driver[0]]
        return [pins[pin] for pin in cells[master]["inputs"] if new.tainted[pins[pin]]]

    cone = set()
    stack = [sink[2] for sink in changed if new.tainted[sink[2]]]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        stack.extend(tainted_inputs(net))
    # a layout net can take a new net only if every sink that it reaches depends on the new registers
    # in the new netlist; a match elsewhere is a coincidence of the new logic with old logic (a
    # selection among new registers that reads like an old decoder, say)
    sink_of_pin = {(name, pin): new_net for name, pin, new_net, old_net in sinks}
    reach = {}

    def reaches_only_changed(old_net):
        if old_net in reach:
            return reach[old_net]
        seen = set()
        stack = [old_net]
        result = True
        while stack and result:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in old.ports and old.ports[net] == "output":
                result = False
            for name, pin in old.loads.get(net, []):
                if old.kind(name) == "gate":
                    master, pins = old.instances[name]
                    stack.extend(pins[output] for output in cells[master]["outputs"] if output in pins)
                elif (name, pin) in sink_of_pin:
                    result = result and new.tainted[sink_of_pin[(name, pin)]]
        reach[old_net] = result
        return result

    candidates = {}
    matched = 0
    for net in cone:
        signature = new.evaluate(net, neutral_value, new_leaves, neutral_signature)
        if informative(signature) and signature in old_by_signature:
            matched += 1
            if all(reaches_only_changed(old_net) for old_net in old_by_signature[signature]):
                candidates[net] = signature
    print(f"eco_patch: {len(cone)} nets depend on new registers, {matched} match a layout net with them neutral,"
          f" {len(candidates)} reach only changed sinks")
    # in rounds from the new registers up: each round, the lowest candidates whose layout net does not
    # yet carry their function under the substitutions so far take over that net's loads
    def below(net):
        found = set()
        stack = list(tainted_inputs(net))
        while stack:
            lower = stack.pop()
            if lower in found:
                continue
            found.add(lower)
            stack.extend(tainted_inputs(lower))
        return found

    substitution = {}
    remaining = dict(candidates)
    for round_number in range(1, 41):
        overrides = {old_net: new.evaluate(net, value, new_leaves) for old_net, net in substitution.items()}
        patched_round = {}
        wrong = {}
        for net, signature in remaining.items():
            real = new.evaluate(net, value, new_leaves)
            if any(old.evaluate(old_net, value, set(), patched_round, overrides) != real
                   for old_net in old_by_signature[signature]):
                wrong[net] = signature
        if not wrong:
            break
        lowest = [net for net in wrong if not below(net) & wrong.keys()]
        for net in lowest:
            for old_net in old_by_signature[wrong[net]]:
                if not is_buffer(old, old_net) and old_net not in substitution:
                    substitution[old_net] = net
            del remaining[net]
        print(f"eco_patch: round {round_number}, {len(wrong)} candidates still differ, {len(lowest)} substituted")

    # nets of the layout downstream of a substituted net change function, so none of them is reused
    affected = set()
    stack = list(substitution)
    while stack:
        net = stack.pop()
        if net in affected:
            continue
        affected.add(net)
        for name, pin in old.loads.get(net, []):
            if old.kind(name) == "gate":
                master, pins = old.instances[name]
                stack.extend(pins[output] for output in cells[master]["outputs"] if output in pins)
    for signature in list(old_by_signature):
        kept = [net for net in old_by_signature[signature] if net not in affected]
        if kept:
            old_by_signature[signature] = kept
        else:
            del old_by_signature[signature]

    # a second simulation on biased leaves, for nets that even odds leave near constant
    biased = biased_leaf_values()
    old_biased = {}
    new_biased = {}
    old_by_biased = defaultdict(list)
    for net in list(old.driver):
        if net in affected:
            continue
        signature = old.evaluate(net, biased, set(), old_biased)
        if informative(signature):
            old_by_biased[(old.evaluate(net, value, set()), signature)].append(net)
    for nets in old_by_biased.values():
        nets.sort(key=lambda net: (is_buffer(old, net), net))

    # the layout as patched, simulated: a sink that still differs, or a changed sink that no substitution
    # reaches, takes its whole new cone
    patched_signature = {}
    overrides = {old_net: new.evaluate(net, value, new_leaves) for old_net, net in substitution.items()}
    fallback = []
    fallback_reason = defaultdict(int)
    unchanged = 0
    changed_pins = {(sink[0], sink[1]) for sink in changed}
    for name, pin, new_net, old_net in sinks:
        patched = old.evaluate(old_net, value, set(), patched_signature, overrides)
        if patched != new.evaluate(new_net, value, new_leaves):
            fallback.append((name, pin, new_net))
            fallback_reason["differs"] += 1
        elif (name, pin) in changed_pins and new.tainted[new_net] and old_net not in affected:
            fallback.append((name, pin, new_net))
            fallback_reason["not reached"] += 1
        elif (name, pin) in changed_pins and any(re.search(pattern, name) for pattern in arguments.new_cones):
            fallback.append((name, pin, new_net))
            fallback_reason["named"] += 1
        elif (name, pin) not in changed_pins:
            unchanged += 1

    # the layout's gates by function and input nets, for cones that synthesis built alike
    old_by_gate = {}
    for net, (name, pin) in old.driver.items():
        if old.kind(name) != "gate" or net in affected:
            continue
        master, pins = old.instances[name]
        inputs = cells[master]["inputs"]
        if all(input_pin in pins for input_pin in inputs):
            old_by_gate.setdefault(gate_key(cells[master]["outputs"][pin], inputs, [pins[input_pin] for input_pin in inputs]),
                                   net)

    # the new cones, down to nets that the layout has
    lines = []
    created_nets = {}
    created_instances = {}
    placement_links = defaultdict(set)
    reused = set()
    reasons = defaultdict(int)
    copied_from = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    def realize(net):
        if net in created_nets:
            return created_nets[net]
        signature = new.evaluate(net, value, new_leaves)
        if not new.tainted[net] and informative(signature) and signature in old_by_signature:
            found = old_by_signature[signature][0]
            reused.add(found)
            return found
        if net in new.ports and new.ports[net] == "input":
            return net
        if not new.tainted[net]:
            pair = (signature, new.evaluate(net, biased, new_leaves, new_biased))
            if informative(pair[1]) and pair in old_by_biased:
                found = old_by_biased[pair][0]
                reused.add(found)
                created_nets[net] = found
                return found
        # a net of the layout with the opposite value serves through an inverter
        inverse = MASK ^ signature
        if not new.tainted[net] and informative(signature) and inverse in old_by_signature:
            found = old_by_signature[inverse][0]
            reused.add(found)
            instance = fresh("cell")
            output_net = fresh("net")
            created_nets[net] = output_net
            created_instances[instance] = arguments.inverter
            copied_from[instance] = net
            reasons["inverted"] += 1
            lines.append(f"eco_cell {tcl_word(instance)} {arguments.inverter}")
            lines.append(f"eco_net {tcl_word(output_net)}")
            lines.append(f"eco_connect {tcl_word(instance)} Y {tcl_word(output_net)}")
            lines.append(f"eco_connect {tcl_word(instance)} A {tcl_word(found)}")
            placement_links[instance].update((output_net, found))
            return output_net
        driver = new.driver.get(net)
        if driver is None:
            fail(f"new net {net} has no driver")
        name, pin = driver
        kind = new.kind(name)
        if kind != "gate":
            if name in new_leaves:
                create_register(name)
                return created_nets[net]
            if name in old.instances and net in old.driver and old.driver[net] == (name, pin):
                return net
            old_pins = old.instances.get(name, (None, {}))[1]
            if pin in old_pins:
                return old_pins[pin]
            fail(f"new net {net} is driven by {name}/{pin}, which the layout lacks")
        master, pins = new.instances[name]
        inputs = cells[master]["inputs"]
        input_nets = [realize(pins[input_pin]) for input_pin in inputs]
        key = gate_key(cells[master]["outputs"][pin], inputs, input_nets)
        if key in old_by_gate:
            created_nets[net] = old_by_gate[key]
            reused.add(old_by_gate[key])
            return old_by_gate[key]
        reasons[("tainted" if new.tainted[net] else "informative" if informative(signature) else "uninformative")] += 1
        instance = fresh("cell")
        output_net = fresh("net")
        created_nets[net] = output_net
        copied_from[instance] = net
        old_by_gate[key] = output_net
        created_instances[instance] = master
        lines.append(f"eco_cell {tcl_word(instance)} {master}")
        lines.append(f"eco_net {tcl_word(output_net)}")
        lines.append(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(output_net)}")
        placement_links[instance].add(output_net)
        for input_pin, input_net in zip(inputs, input_nets):
            lines.append(f"eco_connect {tcl_word(instance)} {input_pin} {tcl_word(input_net)}")
            placement_links[instance].add(input_net)
        return output_net

    def create_register(name):
        if name in created_instances:
            return
        master, pins = new.instances[name]
        created_instances[name] = scan_master(master, scan_map)
        lines.append(f"eco_cell {tcl_word(name)} {created_instances[name]}")
        for pin, net in pins.items():
            if pin in cells[master]["outputs"]:
                output_net = fresh("net")
                created_nets[net] = output_net
                lines.append(f"eco_net {tcl_word(output_net)}")
                lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(output_net)}")
                placement_links[name].add(output_net)
        for pin, net in pins.items():
            if pin in cells[master]["outputs"] or pin in CLOCK_PINS:
                continue
            input_net = realize(net)
            lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(input_net)}")
            placement_links[name].add(input_net)
        peers = sorted(other for other, _ in new.loads.get(pins.get("CLK"), [])
                       if other in old.instances and old.kind(other) == "register" and other in chain_of)
        if not peers:
            fail(f"no register on a scan chain shares the clock of {name}")
        register_peers[name] = peers

    chain_rows = list(csv.DictReader(open(arguments.chains)))
    chain_of = {row["instance"].replace("[", "\\[").replace("]", "\\]"): row for row in chain_rows}
    register_peers = {}
    for name in new_registers:
        create_register(name)
    rewired = []
    for old_net, net in sorted(substitution.items()):
        target = realize(net)
        for name, pin in sorted(old.loads.get(old_net, [])):
            rewired.append((name, pin, old_net, target))
            lines.append(f"eco_rewire {tcl_word(name)} {pin} {tcl_word(target)}")
    for name, pin, net in fallback:
        target = realize(net)
        old_net = old.instances[name][1][pin]
        if target == old_net:
            continue
        rewired.append((name, pin, old_net, target))
        lines.append(f"eco_rewire {tcl_word(name)} {pin} {tcl_word(target)}")

    # an opened gate passes every edge
    for name in opened:
        tie = fresh("tie")
        high = fresh("net")
        created_instances[tie] = arguments.tie
        lines.append(f"eco_cell {tcl_word(tie)} {arguments.tie}")
        lines.append(f"eco_net {tcl_word(high)}")
        lines.append(f"eco_connect {tcl_word(tie)} HI {tcl_word(high)}")
        old_net = old.instances[name][1]["GATE"]
        placement_links[tie].update((high, old_net))
        rewired.append((name, "GATE", old_net, high))
        lines.append(f"eco_rewire {tcl_word(name)} GATE {tcl_word(high)}")

    # gates left without loads, from the rewired sinks back
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for name, pin, old_net, target in rewired:
        load_count[old_net] -= 1
    removed = []
    dead_nets = set()
    queue = [old_net for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        if net in dead_nets or load_count.get(net, 0) > 0 or net in old.ports or net in reused:
            continue
        driver = old.driver.get(net)
        if driver is None or old.kind(driver[0]) != "gate":
            continue
        name = driver[0]
        master, pins = old.instances[name]
        outputs = [pins[pin] for pin in cells[master]["outputs"] if pin in pins]
        if any(load_count.get(output, 0) > 0 or output in reused for output in outputs):
            continue
        dead_nets.update(outputs)
        removed.append(name)
        for pin in cells[master]["inputs"]:
            load_count[pins[pin]] -= 1
            queue.append(pins[pin])
    for net in sorted(dead_nets):
        for diode in old.diodes.get(net, []):
            removed.append(diode)
    for name in removed:
        lines.append(f"eco_remove {tcl_word(name)}")

    # first places: the mean of the placed cells on each new cell's nets, new cells last
    net_members = defaultdict(set)
    for name, (master, pins) in old.instances.items():
        for net in pins.values():
            net_members[net].add(name)
    new_members = defaultdict(set)
    for instance, nets in placement_links.items():
        for net in nets:
            new_members[net].add(instance)
    removed_set = set(removed)
    place = {}
    for _ in range(6):
        for instance, nets in placement_links.items():
            points = []
            for net in nets:
                members = [member for member in net_members.get(net, ()) if member not in removed_set]
                if len(members) <= 50:
                    points.extend(locations[member] for member in members if member in locations)
                points.extend(place[other] for other in new_members[net] if other != instance and other in place)
            if points:
                place[instance] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for instance in created_instances:
        if instance not in place:
            fail(f"no place found for {instance}")
        x, y = place[instance]
        lines.append(f"eco_place {tcl_word(instance)} {x} {y}")

    # each new register goes ahead of a near register of its clock on the scan chain with the fewest
    # additions, and takes that register's clock leaf
    added_to_chain = defaultdict(int)
    inserted_before = defaultdict(list)
    for name in new_registers:
        x, y = place[name]
        nearest = sorted(register_peers[name], key=lambda peer: abs(locations[peer][0] - x) + abs(locations[peer][1] - y))
        peer = min(nearest[:20], key=lambda peer: added_to_chain[chain_of[peer]["chain"]])
        added_to_chain[chain_of[peer]["chain"]] += 1
        inserted_before[peer].append(name)
        lines.append(f"eco_register {tcl_word(name)} {tcl_word(peer)}")
    with open(arguments.chains_out, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(chain_rows[0].keys()))
        writer.writeheader()
        positions = defaultdict(int)
        for row in chain_rows:
            peer = row["instance"].replace("[", "\\[").replace("]", "\\]")
            for name in inserted_before.get(peer, []):
                x, y = place[name]
                writer.writerow(dict(row, position=positions[row["chain"]],
                                     instance=name.replace("\\[", "[").replace("\\]", "]"),
                                     x_um=f"{x / 1000:.2f}", y_um=f"{y / 1000:.2f}"))
                positions[row["chain"]] += 1
            writer.writerow(dict(row, position=positions[row["chain"]]))
            positions[row["chain"]] += 1

    with open(arguments.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    summary = {
        "sinks_unchanged": unchanged,
        "sinks_changed": len(changed),
        "substituted_nets": len(substitution),
        "sinks_given_new_cones": len(fallback),
        "clock_gates_renamed": {new_name: name for new_name, name in gate_of.items() if new_name != name},
        "clock_gates_opened": opened,
        "new_cones_because": dict(fallback_reason),
        "sinks_rewired": len(rewired),
        "registers_added": new_registers,
        "cells_added": len(created_instances),
        "cells_removed": len(removed),
        "nets_touched": len({target for _, _, _, target in rewired} | {old_net for _, _, old_net, _ in rewired}
                            | set(created_nets.values()) | dead_nets),
        "copied_because": dict(reasons),
        "added": dict(sorted(created_instances.items())),
        "copied_from": copied_from,
        "removed": sorted(removed),
        "changed": sorted(f"{name}/{pin}" for name, pin, _, _ in changed),
        "substitution": dict(sorted(substitution.items())),
        "fallback": sorted(f"{name}/{pin}" for name, pin, _ in fallback),
    }
    with open(arguments.summary, "w") as output:
        json.dump(summary, output, indent=1)
    print(f"eco_patch: {len(changed)} sinks changed, {unchanged} unchanged, {len(new_registers)} registers added,"
          f" {len(created_instances)} cells added, {len(removed)} cells removed")


if __name__ == "__main__":
    # the cones are copied depth first, deeper than the interpreter's default stack
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 30)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            outcome.append(stop.code)
        except BaseException:
            import traceback
            traceback.print_exc()
            outcome.append(1)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 1)
