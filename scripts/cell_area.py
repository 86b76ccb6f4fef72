#!/usr/bin/env python3
"""Standard-cell area of one or more layouts, by the class of cell: what synthesis gave, and what the
layout flow added on the way (scan, clock and reset trees, repairs, hold buffers, ties, diodes, taps).

Each DEF is read with the cell LEFs. Fill and decap cells (the end caps too) are left out, as the
utilization check leaves them out, so the total here is the utilization check's cell area."""
import argparse
import csv
import re
import sys
from pathlib import Path

# classes in the order that they are tried; the first that matches takes the cell
CLASSES = [
    ("taps", "well taps"),
    ("diodes", "antenna diodes"),
    ("ties", "tie cells"),
    ("hold", "hold buffers"),
    ("test_clock", "test clock delay cells"),
    ("clock_tree", "clock-tree buffers and inverters"),
    ("clock_gates", "clock gates and clock muxes"),
    ("scan", "scan enable buffers, lockup latches, chain-end gates"),
    ("reset_tree", "reset tree buffers"),
    ("repair", "repair buffers and inverters"),
    ("ports", "port buffers"),
    ("remapped", "logic remapped by timing repair"),
    ("flops", "flops and latches"),
    ("logic", "other logic"),
]
NAMES = [name for name, _ in CLASSES]

UNCOUNTED = re.compile(r"__(fill|decap)_")
SEQUENTIAL = re.compile(r"__(s?df|edf|sedf|dl[xr]|dfx|dfr|dfs|dfb)[a-z0-9]*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|fanout|split|eco_slew|eco_buffer|antbuf|antload|wire)")
PORT = re.compile(r"^(input|output|port_buffer)\d")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_sizes(lefs):
    sizes, blocks, macro, is_block = {}, set(), None, False
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, is_block = words[1], False
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    is_block = True
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                    if is_block:
                        blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if is_block:
                        blocks.add(macro)
                    macro = None
    if not sizes:
        sys.exit("cell_area: the LEFs name no cell sizes")
    return sizes, blocks


def classify(name, master, args):
    name = name.replace("\\", "")
    if master == args.tap:
        return "taps"
    if master == args.diode:
        return "diodes"
    if master == args.tie:
        return "ties"
    if name.startswith(args.hold_prefix):
        return "hold"
    if re.match(r"^scan_(route_)?delay_\d", name):
        return "test_clock"
    if name.startswith("clkbuf_"):
        return "clock_tree"
    if CLOCK_GATE.search(master) or re.match(r"^u_clkmux_\w+\.u_cell$", name):
        return "clock_gates"
    if re.match(r"^scan_(en_buffer|lockup|out_gate)_", name):
        return "scan"
    if name.startswith("reset_buffer_"):
        return "reset_tree"
    if REPAIR.match(name):
        return "repair"
    if PORT.match(name):
        return "ports"
    if name.startswith("remap"):
        return "remapped"
    if SEQUENTIAL.search(master):
        return "flops"
    return "logic"


def read_def(path, sizes, blocks, args):
    area = dict.fromkeys(NAMES, 0.0)
    count = dict.fromkeys(NAMES, 0)
    inside = False
    seen = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = COMPONENT.match(line)
            if not found:
                continue
            name, master = found.groups()
            seen += 1
            if master in blocks or UNCOUNTED.search(master):
                continue
            if master not in sizes:
                sys.exit(f"cell_area: {path}: no size for {master} ({name})")
            kind = classify(name, master, args)
            area[kind] += sizes[master]
            count[kind] += 1
    if not seen:
        sys.exit(f"cell_area: {path} has no components")
    return area, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LABEL=DEF for each layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tap", default="sky130_fd_sc_hd__tapvpwrvgnd_1")
    parser.add_argument("--diode", default="sky130_fd_sc_hd__diode_2")
    parser.add_argument("--tie", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--csv", help="table of area and count by class and layout")
    parser.add_argument("--rst", help="the same as a reStructuredText list table")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    layouts = []
    for item in args.defs:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"cell_area: {item} is not LABEL=DEF")
        if not Path(path).is_file():
            sys.exit(f"cell_area: missing {path}")
        layouts.append((label, *read_def(path, sizes, blocks, args)))

    rows = []
    for name, title in CLASSES + [("total", "total (the utilization check's cell area)")]:
        row = [title]
        for label, area, count in layouts:
            value = sum(area.values()) if name == "total" else area[name]
            cells = sum(count.values()) if name == "total" else count[name]
            row += [value, cells]
        rows.append((name, row))

    width = max(len(row[0]) for _, row in rows)
    print(f"{'class':{width}}" + "".join(f" {label:>22}" for label, _, _ in layouts))
    for _, row in rows:
        cells = "".join(f" {row[1 + 2 * i]:12.1f} ({row[2 + 2 * i]:6d})" for i in range(len(layouts)))
        print(f"{row[0]:{width}}{cells}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["class"] + [f"{label}_{kind}" for label, _, _ in layouts for kind in ("um2", "cells")])
            for name, row in rows:
                writer.writerow([name] + [f"{value:.1f}" if isinstance(value, float) else value for value in row[1:]])
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(f".. generated by scripts/cell_area.py from {', '.join(args.defs)}\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n   * - class\n")
            for label, _, _ in layouts:
                handle.write(f"     - {label} (um2, cells)\n")
            for _, row in rows:
                handle.write(f"   * - {row[0]}\n")
                for i in range(len(layouts)):
                    handle.write(f"     - {row[1 + 2 * i]:,.0f} ({row[2 + 2 * i]:,})\n")


if __name__ == "__main__":
    main()
