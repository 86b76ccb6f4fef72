#!/usr/bin/env python3
"""The target netlist of the functional ECO: the patched copy's synthesized netlist with the scan of
the released layout.

Synthesis knows nothing of scan: the layout swapped every register for its scan flop, stitched the
chains, put in lockup latches and drove the scan outputs. A layout tool that brings a routed design to
a new netlist would take all of that for changes. So the target takes from the layout, register by
register, its cell and its scan input and enable, traced back through buffers to the register, latch
or port that drives them, and keeps the layout's lockup latches and scan output drivers. Clock gates
take the layout's names where they gate the same registers, a register keeps the clock tree that it has
in the layout, and a layout gate whose registers the new netlist leaves ungated stays, with its enable
tied high. The registers that the change adds keep the
plain cell of synthesis: the layout stage makes them scan flops and stitches them once they are placed.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402
from eco_netlist import CLOCK_PINS, Netlist, read_liberty, read_netlist  # noqa: E402


def fail(message):
    sys.exit(f"eco_target: {message}")


def single_input(netlist, name):
    """For a buffer or inverter, its input pin and whether it inverts; else None."""
    master, pins = netlist.instances[name]
    cell = netlist.cells.get(master)
    if cell is None or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    pin = cell["inputs"][0]
    function = next(iter(cell["outputs"].values())) or ""
    function = function.replace(" ", "")
    if function in (pin, f"({pin})"):
        return pin, False
    if function in (f"!{pin}", f"(!{pin})", f"!({pin})"):
        return pin, True
    return None


def trace(netlist, net):
    """The source of a net through buffers and inverter pairs: (kind, name, pin)."""
    inverted = False
    seen = set()
    while True:
        if net in seen:
            fail(f"loop of buffers at {net}")
        seen.add(net)
        if net in netlist.ports and netlist.ports[net] == "input":
            source = ("port", net, None)
            break
        driver = netlist.driver.get(net)
        if driver is None:
            fail(f"{netlist.label}: net {net} has no driver")
        name, pin = driver
        if netlist.kind(name) == "gate":
            through = single_input(netlist, name)
            if through is not None:
                inverted ^= through[1]
                net = netlist.instances[name][1][through[0]]
                continue
        source = (netlist.kind(name), name, pin)
        break
    if inverted:
        fail(f"{netlist.label}: the scan path into {net} inverts")
    return source


PORT_BIT = re.compile(r"[A-Za-z_]\w*\[\d+\]")


def escape(name):
    """A name as the reader stores it, written back: plain, a port's bit, or an escaped identifier."""
    if re.fullmatch(r"[A-Za-z_]\w*", name) or PORT_BIT.fullmatch(name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--tie", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    macros = {}
    for name, cell in read_liberty(arguments.macro_lib).items():
        macros[name] = {"inputs": cell["inputs"], "outputs": list(cell["outputs"])}
    old = Netlist("layout", *read_netlist(arguments.layout, cells), cells, macros)
    new = Netlist("synthesis", *read_netlist(arguments.synth, cells), cells, macros)
    instances = {name: (master, dict(pins)) for name, (master, pins) in new.instances.items()}
    ports = new.ports
    extra_nets = set()
    copied = []

    # clock gates by the registers that they gate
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
    renamed = {}
    for new_name, old_name in gate_of.items():
        if new_name != old_name:
            renamed[new_name] = old_name
    # names are swapped in one step, since a new gate may take the name of another
    swapped = {renamed.get(name, name): value for name, value in instances.items()}
    if len(swapped) != len(instances):
        fail("renaming the clock gates merged two instances")
    instances = swapped

    def new_net_of(source):
        """The target's net for a source of the layout's scan paths."""
        kind, name, pin = source
        if kind == "port":
            return name
        if kind == "gate" and name not in instances and name not in new.instances:
            # a gate that the layout put on a scan path (the scan outputs' gates) is copied with its inputs
            master, pins = old.instances[name]
            target = {}
            instances[name] = (master, target)
            copied.append(name)
            for output in cells[master]["outputs"]:
                if output in pins:
                    target[output] = f"eco_kept_{len(extra_nets)}"
                    extra_nets.add(target[output])
            for input_pin in cells[master]["inputs"]:
                target[input_pin] = new_net_of(trace(old, pins[input_pin]))
        if name not in instances:
            fail(f"the scan source {name} is not in the target")
        pins = instances[name][1]
        if pin not in pins:
            net = f"eco_scan_{name}_{pin}".replace("\\[", "_").replace("\\]", "_").replace(".", "_").replace("$", "_")
            pins[pin] = net
            extra_nets.add(net)
        return pins[pin]

    # the clock sources: a register's or latch's clock in the layout, traced to the gate, mux or port
    def clock_net(old_net):
        kind, name, pin = trace(old, old_net)
        if kind == "port":
            return name
        if name not in instances:
            fail(f"the clock source {name} is not in the target")
        return instances[name][1][pin]

    # lockup latches and the layout's gates that the new netlist leaves without registers are kept,
    # each output on a net of its own
    kept = []
    for name, (master, pins) in old.instances.items():
        kind = old.kind(name)
        if kind == "register" and name not in instances:
            if "lockup" not in name:
                fail(f"register {name} of the layout is not in the new netlist")
            kept.append(name)
        elif kind == "clock_gate" and name not in instances:
            kept.append(name)
    for name in kept:
        master, pins = old.instances[name]
        target = {}
        for pin in pins:
            if pin in cells[master]["outputs"]:
                target[pin] = f"eco_kept_{len(extra_nets)}"
                extra_nets.add(target[pin])
        instances[name] = (master, target)
    opened = [name for name in kept if old.kind(name) == "clock_gate"]
    tie_high = None
    if opened:
        tie_high = "eco_opened_gate_enable"
        extra_nets.add(tie_high)
        instances["eco_opened_gate_tie"] = (arguments.tie, {"HI": tie_high})
    for name in kept:
        master, pins = old.instances[name]
        target = instances[name][1]
        for pin in cells[master]["inputs"]:
            if pin not in pins:
                fail(f"{name}/{pin} is open in the layout")
            if pin == "GATE" and name in opened:
                target[pin] = tie_high
            elif pin in ("CLK", "GATE_N", "GATE"):
                target[pin] = clock_net(pins[pin])
            else:
                target[pin] = new_net_of(trace(old, pins[pin]))
    # the registers that an opened gate clocks in the layout take its output in the target
    for name in opened:
        for register in old_gates[name]:
            if register not in instances:
                fail(f"{register} of the opened gate {name} is not in the target")
            instances[register][1]["CLK"] = instances[name][1]["GCLK"]

    # registers and clock gates of the layout: their cell, and their scan pins as the layout has them
    scan_pins = 0
    clocks_kept = 0
    reclocked = {register for name in opened for register in old_gates[name]}
    for name, (master, pins) in old.instances.items():
        kind = old.kind(name)
        if kind not in ("register", "clock_gate") or name in kept:
            continue
        target_master, target = instances[name]
        if kind == "register":
            plain = set(cells[target_master]["inputs"]) - {"SCD", "SCE"}
            if plain != set(cells[master]["inputs"]) - {"SCD", "SCE"}:
                fail(f"{name}: {target_master} in the new netlist and {master} in the layout read other pins")
            instances[name] = (master, target)
        for pin in ("SCD", "SCE"):
            if pin in pins:
                target[pin] = new_net_of(trace(old, pins[pin]))
                scan_pins += 1
        # the clock as the layout has it: a register that synthesis put under another gate of the same
        # enable stays on its tree (r18: one register of word 3 moved to another gate's tree)
        if kind == "register" and "CLK" in pins and name not in reclocked:
            clock = clock_net(pins["CLK"])
            if target.get("CLK") != clock:
                target["CLK"] = clock
                clocks_kept += 1

    # the scan outputs take the layout's chain ends
    scan_outputs = 0
    for port, direction in ports.items():
        if direction != "output" or not port.startswith("scan_out"):
            continue
        source = trace(old, port)
        net = new_net_of(source)
        driver = new.driver.get(port)
        if driver is None:
            fail(f"nothing drives {port} in the new netlist")
        name, pin = driver
        master, target = instances[renamed.get(name, name)]
        through = single_input(new, name)
        if through is None:
            fail(f"{port} is driven by {master} in the new netlist, not by a buffer")
        target[through[0]] = net
        scan_outputs += 1

    # the target, written out
    lines = []
    text = open(arguments.synth).read()
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S)
    lines.append(header.group(0))
    for line in text[header.end():].splitlines():
        if re.match(r"\s*(input|output|inout)\b", line):
            lines.append(line)
    nets = set(extra_nets)
    for master, pins in instances.values():
        nets.update(pins.values())
    for net in sorted(nets):
        if net not in ports and not PORT_BIT.fullmatch(net):
            lines.append(f"  wire {escape(net)};")
    for name in sorted(instances):
        master, pins = instances[name]
        connections = ", ".join(f".{pin}({escape(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {escape(name)} ({connections});")
    lines.append("endmodule")
    with open(arguments.out, "w") as output:
        output.write("// written by flow/eco_target.py from the patched copy's synthesized netlist and the\n"
                     "// released layout's scan; the input of the layout stage's netlist update\n")
        output.write("\n".join(lines) + "\n")
    new_registers = sorted(name for name in new.instances if new.kind(name) == "register" and name not in old.instances)
    summary = {
        "registers_added": new_registers,
        "clock_gates_renamed": renamed,
        "clock_gates_opened": opened,
        "cells_kept_from_layout": kept + copied,
        "scan_pins_taken": scan_pins,
        "scan_outputs": scan_outputs,
        "clocks_kept": clocks_kept,
    }
    with open(arguments.summary, "w") as output:
        json.dump(summary, output, indent=1)
    print(f"eco_target: {len(instances)} instances, {len(new_registers)} new registers, {len(renamed)} clock gates"
          f" renamed, {len(opened)} opened, {len(kept) + len(copied)} cells kept from the layout, {scan_pins} scan pins taken,"
          f" {scan_outputs} scan outputs, {clocks_kept} register clocks kept as the layout has them")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    eco_netlist.fail = fail
    main()
