#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_area  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv)_\d+$")


def components(path):
    cells, inside = {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f"repair_stages: no components in {path}")
    return cells


def nets(path):
    """driver and loads of each net, as (instance, pin) pairs"""
    result, inside, name, pins = {}, False, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET.match(line)
            if match:
                name, pins = match.group(1), []
                result[name] = pins
            if name is not None:
                pins.extend(PIN.findall(line.split("+")[0] if line.lstrip().startswith("+") else line))
    return result


def reason(name):
    name = name.replace("\\", "")
    match = re.match(r"^([a-z_]+?)_?\d", name)
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="layout folder with the stage DEFs")
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", action="store_true", help="root nets of the last stage's repair buffers")
    parser.add_argument("--tap", default="sky130_fd_sc_hd__tapvpwrvgnd_1")
    parser.add_argument("--diode", default="sky130_fd_sc_hd__diode_2")
    parser.add_argument("--tie", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--hold-prefix", default="hold")
    args = parser.parse_args()

    sizes, _ = cell_area.read_sizes(args.lef)
    area = lambda master: sizes.get(master, 0.0)
    previous = None
    print("stage,what,class,reason,cells,um2")
    for stage in args.stages:
        cells = components(Path(args.layout) / f"{stage}.def")
        cells = {name: master for name, master in cells.items() if not cell_area.UNCOUNTED.search(master)}
        if previous is not None:
            rows = Counter()
            areas = defaultdict(float)
            for name, master in cells.items():
                kind = cell_area.classify(name, master, args)
                if name not in previous:
                    key = ("added", kind, reason(name))
                    rows[key] += 1
                    areas[key] += area(master)
                elif previous[name] != master:
                    key = ("resized", kind, "")
                    rows[key] += 1
                    areas[key] += area(master) - area(previous[name])
            for name, master in previous.items():
                if name not in cells:
                    key = ("removed", cell_area.classify(name, master, args), reason(name))
                    rows[key] += 1
                    areas[key] -= area(master)
            for key in sorted(rows, key=lambda key: -abs(areas[key])):
                print(f"{stage},{key[0]},{key[1]},{key[2]},{rows[key]},{areas[key]:.1f}")
            total = sum(area(master) for master in cells.values())
            print(f"{stage},total,,,{len(cells)},{total:.1f}")
        previous = cells

    if args.nets:
        table = nets(Path(args.layout) / f"{args.stages[-1]}.def")
        driver_of = {}
        for net, pins in table.items():
            for instance, pin in pins:
                if pin in ("X", "Y", "Q", "Q_N", "LO", "HI") or instance == "PIN":
                    driver_of.setdefault(net, (instance, pin))
        input_net = {}
        for net, pins in table.items():
            for instance, pin in pins:
                if pin == "A":
                    input_net[instance] = net
        repair = {name for name, master in previous.items()
                  if cell_area.classify(name, master, args) == "repair" and BUFFER.search(master)}
        roots = Counter()
        root_area = defaultdict(float)
        for name in repair:
            net = input_net.get(name)
            seen = 0
            while net is not None and seen < 64:
                instance = driver_of.get(net, (None, None))[0]
                if instance not in repair:
                    break
                net = input_net.get(instance)
                seen += 1
            root = (net or "unknown").replace("\\", "")
            root = re.sub(r"\[\d+\]", "[*]", root)
            roots[root] += 1
            root_area[root] += area(previous[name])
        print("root_net,repair_buffers,um2")
        for root, count in roots.most_common(40):
            print(f"{root},{count},{root_area[root]:.1f}")


if __name__ == "__main__":
    main()
