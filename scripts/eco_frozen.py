#!/usr/bin/env python3
"""Write the sign-off's [frozen] table of the functional ECO from the cells that it changed.

The table keeps the start's ports, pins, pin order, outline, placement and clock tree, and the met5
layer. Its exceptions are exactly the cells that the netlist update removed, the registers that it
added and their clock leaf drivers (the functional stage's list of changed cells), and the clock
drivers that a repair made stronger, each listed by name with its reason.
"""
import argparse
import re
import sys

# the sign-off's placement rule leaves diodes out, and fails an excepted name that matches no change
# (a released diode that the netlist update removed, r18)
UNCOUNTED = re.compile(r"__diode_")


def fail(message):
    sys.exit(f"eco_frozen: {message}")


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def start_masters(path):
    masters = {}
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                    if match:
                        masters[match.group(1).replace("\\", "")] = match.group(2)
    except OSError as error:
        fail(f"{path}: {error}")
    if not masters:
        fail(f"{path}: no components")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", help="the functional stage's changed cells: 'removed NAME', 'added NAME MASTER',"
                        " 'register NAME'")
    parser.add_argument("--start", required=True, help="the released database as DEF")
    parser.add_argument("--repairs", nargs="*", default=[], help="summaries of the ECO's repair passes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--provisional", action="store_true",
                        help="the table before the ECO is built, with no exceptions, for the design and bench checks")
    args = parser.parse_args()

    if args.provisional:
        with open(args.out, "w") as output:
            output.write("[frozen]\n"
                         f"start = {toml_string(args.start)}\n"
                         'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
                         'layers = ["met5"]\n'
                         'reason = "provisional: make eco writes the exceptions of the patch here"\n')
        print("eco_frozen: provisional table without exceptions")
        return

    stronger = []
    for path in args.repairs:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path}: {error}")
        if not text.strip():
            fail(f"{path}: empty")
        for line in text.splitlines():
            if "clock drivers made stronger:" in line:
                stronger += line.split("clock drivers made stronger:", 1)[1].split()

    if not args.changes:
        fail("--changes is required")
    removed = []
    registers = []
    clock_cells = []
    try:
        lines = open(args.changes).read().splitlines()
    except OSError as error:
        fail(f"{args.changes}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "removed" and len(words) == 2:
            removed.append(words[1])
        elif words[0] == "register" and len(words) == 2:
            registers.append(words[1])
        elif words[0] == "clock" and len(words) == 2:
            clock_cells.append(words[1])
        elif words[0] == "added" and len(words) == 3:
            continue
        else:
            fail(f"{args.changes}:{number}: unparsed line {line!r}")
    if not registers and not removed:
        fail(f"{args.changes}: the ECO adds no register and removes no cell")
    masters = start_masters(args.start)
    unknown = [name for name in removed if name.replace("\\", "") not in masters]
    if unknown:
        fail(f"removed cells that {args.start} does not hold: {unknown[:5]}")
    removed = [name for name in removed if not UNCOUNTED.search(masters[name.replace("\\", "")])]

    lines = ["[frozen]", f"start = {toml_string(args.start)}",
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             'layers = ["met5"]',
             "except = ["]
    lines.append("  # cells that the netlist update removed: gates of the old logic, their buffers and diodes")
    lines += [f"  {toml_string(name)}," for name in removed]
    lines.append("  # registers that the change adds, each on a clock leaf and a scan chain of its clock")
    lines += [f"  {toml_string(name)}," for name in registers]
    if clock_cells:
        lines.append("  # clock buffers added for the new registers, each on the released leaf nearest to them")
        lines += [f"  {toml_string(name)}," for name in clock_cells]
    if stronger:
        lines.append("  # clock leaf drivers made stronger by the repair, after the new registers joined their leaves")
        lines += [f"  {toml_string(name)}," for name in sorted(set(stronger))]
    lines.append("]")
    lines.append('reason = "release 1.2 is release 1.1 with the duplicate filter fixed by a functional ECO"')
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"eco_frozen: {len(removed)} cells removed, {len(registers)} registers and {len(clock_cells)} clock leaf"
          f" drivers added and {len(set(stronger))} clock drivers made stronger are excepted")


if __name__ == "__main__":
    main()
