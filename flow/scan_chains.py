#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import SEQUENTIAL, Netlist, read_def, read_lef, unescape  # noqa: E402

CLOCK_ROOTS = {"u_clkmux_sys.u_cell": "sys", "u_clkmux_ring.u_cell": "ring", "u_clkmux_smp.u_cell": "smp"}

# The scan inputs are timed in functional mode too, so a chain crosses only where the functional
# constraints already bound a crossing (clk_sys to clk_smp, clk_smp to clk_ring); clk_sys to
# clk_ring has none.
DOMAIN_ORDER = ["sys", "smp", "ring"]
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp")
TREE_FANOUT = 12


def hilbert_index(x, y, order=10):
    # position along a Hilbert curve over a square grid of 2**order cells a side
    side = 1 << order
    index = 0
    step = side >> 1
    while step > 0:
        right = 1 if x & step else 0
        up = 1 if y & step else 0
        index += step * step * ((3 * right) ^ up)
        if up == 0:
            if right == 1:
                x, y = side - 1 - x, side - 1 - y
            x, y = y, x
        step >>= 1
    return index


def bisect(points, limit):
    # splits (x, y, item) points across their longer side until no group holds more than limit
    if len(points) <= limit:
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda p: p[axis])
    groups = -(-len(points) // limit)
    cut = len(points) * (groups // 2) // groups
    return bisect(points[:cut], limit) + bisect(points[cut:], limit)


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    chains = int(os.environ["SCAN_CHAINS"])
    first_stage = re.compile(os.environ["SCAN_SYNC_FIRST_STAGE"])
    design = read_def(args.def_file)
    netlist = Netlist(design, read_lef(args.lef))
    roots = {raw: domain for raw in design.components for name, domain in CLOCK_ROOTS.items() if unescape(raw) == name}
    if len(roots) != len(CLOCK_ROOTS):
        sys.exit(f"scan_chains: clock muxes missing, found {sorted(roots)}")

    # each scan flop, its tree and edge, by place
    die = design.die
    scale = 1023 / max(die[2] - die[0], die[3] - die[1])
    flops = []
    for name, component in design.components.items():
        if not SEQUENTIAL.match(component.master):
            continue
        if not re.match(r"^sky130_fd_sc_hd__se?df", component.master):
            sys.exit(f"scan_chains: {unescape(name)} ({component.master}) is no scan flop")
        if component.status == "UNPLACED":
            sys.exit(f"scan_chains: {unescape(name)} has no place")
        clock_pin = "CLK_N" if (name, "CLK_N") in netlist.pin_net else "CLK"
        root, inverted = netlist.clock_root(name, clock_pin, roots)
        if root is None:
            sys.exit(f"scan_chains: the clock of {unescape(name)} reaches no clock mux")
        domain = roots[root]
        position = hilbert_index(int((component.x - die[0]) * scale), int((component.y - die[1]) * scale))
        flops.append({"name": name, "domain": domain, "falling": inverted, "x": component.x, "y": component.y,
                      "key": (DOMAIN_ORDER.index(domain), not inverted, position),
                      "first_stage": bool(first_stage.search(unescape(name)))})
    if len(flops) < chains:
        sys.exit(f"scan_chains: {len(flops)} flops for {chains} chains")

    # domain by domain along the curve, cut into chains of equal length; falling-edge flops lead
    # their domain so that every change of tree starts from a rising edge
    flops.sort(key=lambda f: f["key"])
    order = []
    start = 0
    for index in range(chains):
        length = len(flops) // chains + (1 if index < len(flops) % chains else 0)
        chain = flops[start:start + length]
        start += length
        # no synchronizer's first stage ends a chain or the run of one tree before a lockup latch,
        # since its output would then reach a cell of another clock
        for last in range(len(chain) - 1, -1, -1):
            if not chain[last]["first_stage"]:
                continue
            if last < len(chain) - 1 and chain[last + 1]["domain"] == chain[last]["domain"]:
                continue
            swap = next((k for k in range(last - 1, -1, -1)
                         if chain[k]["domain"] == chain[last]["domain"] and not chain[k]["first_stage"]), None)
            if swap is None:
                sys.exit(f"scan_chains: chain {index} has a run of synchronizer first stages alone")
            chain[swap], chain[last] = chain[last], chain[swap]
        order.append(chain)

    # scan_en: a tree of buffers by place over every scan enable
    sinks = [(f["x"], f["y"], (f["name"], "SCE")) for f in flops]
    # clock gates too, whether the RTL ties their test enable to scan_en or synthesis tied it low
    for inst, component in design.components.items():
        if CLOCK_GATE.match(netlist.master(inst)):
            sinks.append((component.x, component.y, (inst, "SCE")))
    levels = []
    layer = sinks
    fanout = int(os.environ["SCAN_ENABLE_FANOUT"])
    while len(layer) > 1:
        groups = bisect(layer, fanout)
        level = []
        for number, group in enumerate(groups):
            name = f"scan_en_buffer_{len(levels)}_{number}"
            x, y = centre(group)
            level.append((x, y, name, [item for _, _, item in group]))
        levels.append(level)
        layer = [(x, y, (name, "A")) for x, y, name, _ in level]
        fanout = TREE_FANOUT

    # chain elements in shift order: scan_in, flops with a lockup latch at each change of tree, scan_out
    rows = []
    for index, chain in enumerate(order):
        position = 0
        previous = None
        for flop in chain:
            lockup = ""
            if previous is not None and previous["domain"] != flop["domain"]:
                lockup = f"scan_lockup_{index}_{position}"
                rows.append([index, position, "lockup", lockup, previous["domain"], "low", previous["x"], previous["y"]])
                position += 1
            rows.append([index, position, "flop", flop["name"], flop["domain"],
                         "falling" if flop["falling"] else "rising", flop["x"], flop["y"], lockup])
            position += 1
            previous = flop

    with open(args.tcl, "w") as out:
        out.write("set scan_chains {\n")
        for index in range(chains):
            out.write("  {\n")
            for row in rows:
                if row[0] == index and row[2] == "flop":
                    out.write(f"    {{{{{row[3]}}} {{{row[8]}}}}}\n")
            out.write("  }\n")
        out.write("}\n")
        out.write("set scan_enable_tree {\n")
        for level in levels:
            for x, y, name, loads in level:
                pins = " ".join(f"{{{{{inst}}} {pin}}}" for inst, pin in loads)
                out.write(f"  {{{name} {x:.3f} {y:.3f} {{{pins}}}}}\n")
        out.write("}\n")

    with open(args.table, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["chain", "position", "kind", "instance", "domain", "edge", "x_um", "y_um"])
        for row in rows:
            table.writerow(row[:3] + [unescape(row[3])] + row[4:6] + [f"{row[6]:.2f}", f"{row[7]:.2f}"])

    lengths = [len(c) for c in order]
    changes = sum(1 for c in order for a, b in zip(c, c[1:]) if a["domain"] != b["domain"])
    print(f"scan_chains: {len(flops)} flops in {chains} chains of {min(lengths)} to {max(lengths)}, "
          f"{changes} lockup latches, scan_en tree of {sum(len(level) for level in levels)} buffers in {len(levels)} levels")


if __name__ == "__main__":
    main()
