#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import Netlist, read_def, read_lef, unescape  # noqa: E402

CLOCK_GATE_PREFIX = "sky130_fd_sc_hd__sdlclkp"


def split(points, parts):
    # (x, y, weight, item) points into parts groups of about equal weight, across the longer side each time
    if parts == 1:
        return [points]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda p: p[axis])
    total = sum(p[2] for p in points)
    running = 0.0
    cut = len(points) - 1
    for index, point in enumerate(points):
        running += point[2]
        if running >= total / 2:
            cut = index + 1
            break
    cut = min(max(cut, 1), len(points) - 1)
    return split(points[:cut], parts // 2) + split(points[cut:], parts // 2)


def centroid(points):
    total = sum(p[2] for p in points)
    return (sum(p[0] * p[2] for p in points) / total, sum(p[1] * p[2] for p in points) / total)


def chain(start, end, count):
    # count points evenly along the x leg and then the y leg from start to end
    length = abs(end[0] - start[0]) + abs(end[1] - start[1])
    points = []
    for index in range(1, count + 1):
        step = length * index / (count + 1)
        dx = min(step, abs(end[0] - start[0]))
        dy = step - dx
        points.append((start[0] + (dx if end[0] >= start[0] else -dx),
                       start[1] + (dy if end[1] >= start[1] else -dy)))
    return points


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # clock mux, then the number of taps, a power of two, for each clock with a trunk of its own
    plan = os.environ.get("CLOCK_TRUNKS", "").split()
    reach = float(os.environ["CLOCK_TRUNK_REACH"])
    design = read_def(args.def_file)
    netlist = Netlist(design, read_lef(args.lef))
    by_name = {unescape(name): name for name in design.components}

    gate_loads = int(os.environ["CLOCK_TRUNK_GATE_LOADS"])
    gate_taps = int(os.environ["CLOCK_TRUNK_GATE_TAPS"])
    cells = []
    rows = []
    trunks = []

    def sinks_of(net):
        found = []
        for inst, pin in netlist.loads[net]:
            if inst == "PIN":
                sys.exit(f"clock_trunks: {unescape(net)} leaves the block")
            component = design.components[inst]
            weight = 1
            if component.master.startswith(CLOCK_GATE_PREFIX):
                weight = max(1, len(netlist.loads.get(netlist.pin_net.get((inst, "GCLK")), [])))
            found.append((component.x, component.y, weight, (inst, pin)))
        return found

    def repeated(load, place, end, count, tag):
        # repeaters from the load pin at place back towards end; the pin that the wire above must reach
        for index, point in enumerate(chain(place, end, count)):
            repeater = f"{tag}_repeater_{index + 1}"
            cells.append((repeater, point, [load]))
            load = (repeater, "A")
        return load

    def even_count(length):
        return 2 * int(-(-length // reach) // 2)

    def trunk(driver, pin, taps, name_tag):
        net = netlist.pin_net[(driver, pin)]
        sinks = sinks_of(net)

        # large clock gates hang on the trunk's root and get trunks of their own behind them, so that
        # their registers come no later than the rest
        gates = [s for s in sinks if s[2] >= gate_loads and s[3][1] == "CLK"] if gate_loads else []
        sinks = [s for s in sinks if s not in gates]
        if gate_taps:
            for gate in gates:
                trunk(gate[3][0], "GCLK", gate_taps, f"{name_tag}_gate{gates.index(gate)}")

        # taps at the centres of groups of equal weight; each node above them at the middle of its
        # two children, so that both wires below a node are equally long
        groups = split(sinks, taps)
        level = [(centroid(group), [item for _, _, _, item in group]) for group in groups]
        depth = 0
        nodes = []
        while True:
            for number, (place, loads) in enumerate(level):
                nodes.append((depth, number, place, loads))
            if len(level) == 1:
                break
            upper = []
            for number in range(0, len(level), 2):
                (a, _), (b, _) = level[number], level[number + 1]
                upper.append((((a[0] + b[0]) / 2, (a[1] + b[1]) / 2),
                              [("node", depth, number), ("node", depth, number + 1)]))
            level = upper
            depth += 1
        top = depth
        names = {(d, n): f"trunk_{name_tag}_{d}_{n}" for d, n, _, _ in nodes}
        places = {(d, n): place for d, n, place, _ in nodes}
        driver_place = (design.components[driver].x, design.components[driver].y)
        root = places[(top, 0)]

        # every cell is an inverter; a wire longer than the reach gets an even number of repeaters,
        # and the wire from the driver as many as keep the number of inversions on every path even
        length = distance(driver_place, root)
        feed = max(1, int(length // reach))
        if (feed + top + 1) % 2:
            feed += 1

        # the gates are fed from the feed's cell at the driver, each through an odd number of repeaters
        gate_tops = []
        for number, gate in enumerate(gates):
            place = (gate[0], gate[1])
            count = max(1, int(-(-distance(place, driver_place) // reach)) - 1)
            count += 1 - count % 2
            gate_tops.append(repeated(gate[3], place, driver_place, count, f"trunk_{name_tag}_gate{number}_feed"))

        for d, n, place, loads in nodes:
            load_pins = []
            for load in loads:
                if load[0] == "node":
                    child = (load[1], load[2])
                    count = even_count(distance(place, places[child])) if distance(place, places[child]) > reach else 0
                    load_pins.append(repeated((names[child], "A"), places[child], place, count, names[child]))
                else:
                    load_pins.append(load)
            cells.append((names[(d, n)], place, load_pins))

        # the last repeater of the feed stands at the driver, which then drives a short wire alone
        previous = names[(top, 0)]
        points = chain(root, driver_place, feed - 1) + [driver_place]
        for index, point in enumerate(points):
            repeater = f"trunk_{name_tag}_feed_{index + 1}"
            cells.append((repeater, point, [(previous, "A")] + (gate_tops if index == len(points) - 1 else [])))
            previous = repeater
        roots = [(previous, "A")]
        trunks.append((driver, unescape(net), roots))
        rows.append((unescape(driver), unescape(net), len(sinks) + len(gates), sum(s[2] for s in sinks + gates), taps,
                     top + 1, len(gates), sum(1 for c in cells if c[0].startswith(f"trunk_{name_tag}_"))))

    for mux_name, taps in zip(plan[0::2], plan[1::2]):
        taps = int(taps)
        if taps < 1 or taps & (taps - 1):
            sys.exit(f"clock_trunks: {taps} taps for {mux_name} is no power of two")
        mux = by_name.get(mux_name)
        if mux is None:
            sys.exit(f"clock_trunks: no clock mux {mux_name}")
        trunk(mux, "X", taps, mux_name.replace(".", "_"))

    with open(args.tcl, "w") as out:
        out.write("set clock_trunks {\n")
        for driver, net, roots in trunks:
            pins = " ".join(f"{{{{{inst}}} {pin}}}" for inst, pin in roots)
            out.write(f"  {{{{{net}}} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set trunk_cells {\n")
        for name, (x, y), loads in cells:
            pins = " ".join(f"{{{{{inst}}} {pin}}}" for inst, pin in loads)
            out.write(f"  {{{name} {x:.3f} {y:.3f} {{{pins}}}}}\n")
        out.write("}\n")

    with open(args.table, "w") as out:
        out.write("driver,net,sinks,registers,taps,levels,gates,cells\n")
        for row in rows:
            out.write(",".join(str(v) for v in row) + "\n")
    for driver, net, count, weight, taps, levels, gates, total in rows:
        print(f"clock_trunks: {driver} drives {count} sinks ({weight} registers and macros behind them) "
              f"through {total} inverters, {levels} levels of nodes down to {taps} taps, {gates} clock gates on the root")


if __name__ == "__main__":
    main()
