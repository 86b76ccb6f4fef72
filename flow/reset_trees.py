#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import Netlist, read_def, read_lef, unescape  # noqa: E402
from scan_chains import bisect, centre  # noqa: E402

RESET_PINS = ("RESET_B", "SET_B")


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
        trees.append((net, len(sinks), levels))
    if not trees:
        sys.exit(f"reset_trees: no net clears {least} registers or more")

    with open(args.tcl, "w") as out:
        out.write("set reset_trees {\n")
        for net, _, levels in trees:
            out.write(f"  {{{{{net}}} {{\n")
            for depth, level in enumerate(levels):
                for x, y, name, loads in level:
                    pins = " ".join(f"{{{{{inst}}} {pin}}}" for inst, pin in loads)
                    out.write(f"    {{{name} {depth} {x:.3f} {y:.3f} {{{pins}}}}}\n")
            out.write("  }}\n")
        out.write("}\n")

    with open(args.table, "w") as out:
        out.write("net,registers,levels,buffers\n")
        for net, count, levels in trees:
            out.write(f"{unescape(net)},{count},{len(levels)},{sum(len(level) for level in levels)}\n")
    for net, count, levels in trees:
        print(f"reset_trees: {unescape(net)} clears {count} registers through "
              f"{' + '.join(str(len(level)) for level in reversed(levels))} buffers")


if __name__ == "__main__":
    main()
