#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from lefdef import read_lef  # noqa: E402

LIMIT_PCT = 8.0
UNCOUNTED = re.compile(r"__(fill|decap)")
MACRO = re.compile(r"^sky130_sram_")


def fail(message):
    sys.exit(f"hold_area: {message}")


def liberty_areas(path):
    areas, cell = {}, None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)\s*;", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    if not areas:
        fail(f"no cell areas in {path}")
    return areas


def def_instances(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(instances) != int(section.group(1)):
        fail(f"{path}: {len(instances)} components read of {section.group(1)}")
    return instances


def netlist_instances(path):
    text = open(path).read()
    return re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a DEF or a Verilog netlist")
    parser.add_argument("--lib", required=True, help="cell library with the areas")
    parser.add_argument("--lef", nargs="+", required=True, help="sizes of cells that the library lacks (taps)")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's cells")
    parser.add_argument("--repaired", action="store_true",
                        help="the layout has been through hold repair, so a prefix that names no cell is an error")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.layout, args.lib] + args.lef:
        if not Path(path).is_file():
            fail(f"missing {path}")
    areas = liberty_areas(args.lib)
    masters = read_lef(args.lef)
    if args.layout.endswith(".def"):
        instances = def_instances(args.layout)
    else:
        instances = [(name, master) for master, name in netlist_instances(args.layout)]
    if not instances:
        fail(f"no instances in {args.layout}")

    cell_area, hold_area, hold_cells, unknown = 0.0, 0.0, Counter(), set()
    for name, master in instances:
        if MACRO.match(master) or UNCOUNTED.search(master):
            continue
        if master in areas:
            area = areas[master]
        elif master in masters:
            area = masters[master].width * masters[master].height
        else:
            unknown.add(master)
            continue
        cell_area += area
        if name.lstrip("\\").startswith(args.prefix):
            hold_area += area
            hold_cells[re.sub(r"_\d+$", "", master.split("__")[-1])] += 1
    if unknown:
        fail(f"no area for {sorted(unknown)[:5]}")
    if cell_area == 0:
        fail("no standard cells")
    if args.repaired and not hold_cells:
        fail(f"no cell named {args.prefix}* in a layout after hold repair; look up the repair's prefix in the DEF")

    share = 100 * hold_area / cell_area
    passed = share < LIMIT_PCT
    table = Path(args.out)
    table.parent.mkdir(parents=True, exist_ok=True)
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layout", "prefix", "hold_cells", "hold_area_um2", "cell_area_um2", "hold_pct", "limit_pct", "result"])
        writer.writerow([args.layout, args.prefix, sum(hold_cells.values()), f"{hold_area:.1f}", f"{cell_area:.1f}",
                         f"{share:.2f}", LIMIT_PCT, "pass" if passed else "fail"])
    kinds = ", ".join(f"{count} {kind}" for kind, count in hold_cells.most_common()) or "none"
    print(f"{'PASS' if passed else 'FAIL'}  hold repair cells ({args.prefix}*): {sum(hold_cells.values())} ({kinds}), "
          f"{hold_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, {share:.2f} % against {LIMIT_PCT:g} %")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
