#!/usr/bin/env python3
"""Draw the ECO's cells over the released layout: macros, the placed cells of release 1.1, the cells
that the ECO added and the registers that it added, written as an ImageMagick drawing and rendered."""
import argparse
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_def(path):
    text = open(path).read()
    die = re.search(r"\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not (die and units and section):
        fail(f"{path}: no DIEAREA, UNITS or COMPONENTS")
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             section.group(1)):
        cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return [int(value) for value in die.groups()], int(units.group(1)), cells


def read_macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        for match in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", open(path).read(), re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the macros' sizes")
    parser.add_argument("--registers", nargs="*", default=[], help="names of the registers that the ECO added")
    parser.add_argument("--start", required=True, help="the released layout's DEF: a cell that it lacks is the ECO's")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--convert", default="convert")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (x0, y0, x1, y1), units, cells = read_def(args.def_file)
    released = {name for name, *_ in read_def(args.start)[2]}
    sizes = read_macro_sizes(args.lef)
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    registers = set(args.registers)

    def point(x, y):
        return (x - x0) * scale, height - 1 - (y - y0) * scale

    commands = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0 0 {args.width} {height}"]
    placed, added, new_registers = [], [], []
    for name, master, x, y, orient in cells:
        if master.startswith("sky130_sram_"):
            width, tall = sizes.get(master, (0, 0))
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            left, top = point(x, y + tall * units)
            right, bottom = point(x + width * units, y)
            commands += ["fill #9a9a9a", f"rectangle {left:.1f} {top:.1f} {right:.1f} {bottom:.1f}"]
        elif "__fill_" in master or "__tapvpwrvgnd" in master or "__decap" in master:
            continue
        elif name in registers:
            new_registers.append(point(x, y))
        elif name not in released:
            added.append(point(x, y))
        else:
            placed.append(point(x, y))
    if not added and not new_registers:
        fail(f"{args.def_file}: no cell of the ECO found")
    commands.append("fill #d8d8d8")
    commands += [f"point {x:.0f} {y:.0f}" for x, y in placed]
    commands.append("fill #d01010")
    commands += [f"rectangle {x - 1:.0f} {y - 1:.0f} {x + 1:.0f} {y + 1:.0f}" for x, y in added]
    commands.append("fill #1030d0")
    commands += [f"rectangle {x - 3:.0f} {y - 3:.0f} {x + 3:.0f} {y + 3:.0f}" for x, y in new_registers]
    drawing = args.out + ".mvg"
    with open(drawing, "w") as output:
        output.write("\n".join(commands) + "\n")
    result = subprocess.run([args.convert, "-size", f"{args.width}x{height}", f"mvg:{drawing}", args.out])
    if result.returncode != 0:
        fail(f"{args.convert} ended with exit {result.returncode}")
    print(f"eco_picture: {len(added)} added cells and {len(new_registers)} added registers over {len(placed)} cells")


if __name__ == "__main__":
    main()
