#!/usr/bin/env python3
"""Gate-level netlists as the functional ECO reads them: Liberty pin functions and a flat Verilog netlist."""

import re
import sys
from collections import defaultdict

CLOCK_PINS = ("CLK", "CLK_N")


def fail(message):
    sys.exit(f"eco_netlist: {message}")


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


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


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
