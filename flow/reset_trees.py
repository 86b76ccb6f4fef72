#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import Netlist, read_def, read_lef, unescape  # noqa: E402
from scan_chains import bisect, centre  # noqa: E402

RESET_PINS = ("RESET_B", "SET_B")


def repeaters(child, depth, start, end, reach):
    # evenly spaced along the x leg and then the y leg from start to end, each driving the one before
    length = abs(end[0] - start[0]) + abs(end[1] - start[1])
    count = int(length // reach)
    if length - count * reach < 1e-6:
        count -= 1
    nodes = []
    load = child
    for index in range(1, count + 1):
        step = length * index / (count + 1)
        dx = min(step, abs(end[0] - start[0]))
        dy = step - dx
        x = start[0] + math.copysign(dx, end[0] - start[0])
        y = start[1] + math.copysign(dy, end[1] - start[1])
        name = f"{child}_repeater_{index}"
        nodes.append((name, depth, x, y, [(load, "A")]))
        load = name
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    least = int(os.environ["RESET_TREE_MIN_LOADS"])
    leaf_loads = int(os.environ["RESET_TREE_LEAF_LOADS"])
    fanout = int(os.environ["RESET_TREE_FANOUT"])
    reach = float(os.environ["RESET_TREE_REPEATER_DISTANCE"])
    design = read_def(args.def_file)
    netlist = Netlist(design, read_lef(args.lef))

    # every net that clears or sets more than a few registers asynchronously; its other loads stay on it
    trees = []
    for net in sorted(netlist.loads):
        sinks = []
        for inst, pin in netlist.loads[net]:
            if pin not in RESET_PINS:
                continue
            component = design.components[inst]
            if component.status == "UNPLACED":
                sys.exit(f"reset_trees: {unescape(inst)} has no place")
            sinks.append((component.x, component.y, (inst, pin)))
        if len(sinks) < least:
            continue
        levels = []
        layer = sinks
        limit = leaf_loads
        while len(layer) > 1:
            level = []
            for number, group in enumerate(bisect(layer, limit)):
                name = f"reset_buffer_{len(trees)}_{len(levels)}_{number}"
                x, y = centre(group)
                level.append((x, y, name, [item for _, _, item in group]))
            levels.append(level)
            layer = [(x, y, (name, "A")) for x, y, name, _ in level]
            limit = fanout

        # a wire longer than the reach gets repeaters along its bend, from the child back to the parent,
        # and so does the wire from the net's driver to the root; the repairs had strung chains of up to
        # 30 buffers of mixed sizes on these wires and missed recovery by 0.58 ns (run r20, trial v)
        nodes = []
        parents = {}
        for depth, level in enumerate(levels):
            for x, y, name, loads in level:
                for inst, pin in loads:
                    parents[inst] = (x, y)
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit(f"reset_trees: {unescape(net)} has no driver")
        if driver[0] == "PIN":
            port = design.pins[driver[1]]
            source = (port.x, port.y)
        else:
            component = design.components[driver[0]]
            source = (component.x, component.y)
        top = {}
        for depth, level in enumerate(levels):
            for x, y, name, loads in level:
                nodes.append((name, depth, x, y, [(top.get(inst, inst), pin) for inst, pin in loads]))
                chain = repeaters(name, depth + 1, (x, y), parents.get(name, source), reach)
                nodes.extend(chain)
                top[name] = chain[-1][0] if chain else name
        trees.append((net, len(sinks), levels, nodes))
    if not trees:
        sys.exit(f"reset_trees: no net clears {least} registers or more")

    with open(args.tcl, "w") as out:
        out.write("set reset_trees {\n")
        for net, _, _, nodes in trees:
            out.write(f"  {{{{{net}}} {{\n")
            for name, depth, x, y, loads in nodes:
                pins = " ".join(f"{{{{{inst}}} {pin}}}" for inst, pin in loads)
                out.write(f"    {{{name} {depth} {x:.3f} {y:.3f} {{{pins}}}}}\n")
            out.write("  }}\n")
        out.write("}\n")

    with open(args.table, "w") as out:
        out.write("net,registers,levels,buffers,repeaters\n")
        for net, count, levels, nodes in trees:
            buffers = sum(len(level) for level in levels)
            out.write(f"{unescape(net)},{count},{len(levels)},{buffers},{len(nodes) - buffers}\n")
    for net, count, levels, nodes in trees:
        print(f"reset_trees: {unescape(net)} clears {count} registers through "
              f"{' + '.join(str(len(level)) for level in reversed(levels))} buffers and "
              f"{len(nodes) - sum(len(level) for level in levels)} repeaters")


if __name__ == "__main__":
    main()
