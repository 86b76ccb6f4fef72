#!/usr/bin/env python3
"""Write the sign-off's [frozen] table of the functional ECO from the patch that it applied.

The table keeps the start's ports, pins, pin order, outline, placement and clock tree, and the met5
layer. Its exceptions are exactly the cells that the patch removes and the registers that it adds,
each listed by name with its reason.
"""
import argparse
import json
import sys


def fail(message):
    sys.exit(f"eco_frozen: {message}")


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="summary of the database edits")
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

    try:
        patch = json.load(open(args.patch))
        removed = patch["removed"]
        registers = patch["registers_added"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.patch}: {error}")
    if not registers and not removed:
        fail(f"{args.patch}: the patch adds no register and removes no cell")

    lines = ["[frozen]", f"start = {toml_string(args.start)}",
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             'layers = ["met5"]',
             "except = ["]
    lines.append("  # gates that the new cones leave without loads, removed with any diode on their outputs")
    lines += [f"  {toml_string(name)}," for name in removed]
    lines.append("  # registers that the change adds, each on a clock leaf and a scan chain of its clock")
    lines += [f"  {toml_string(name)}," for name in registers]
    if stronger:
        lines.append("  # clock leaf drivers made stronger by the repair, after the new registers joined their leaves")
        lines += [f"  {toml_string(name)}," for name in sorted(set(stronger))]
    lines.append("]")
    lines.append('reason = "release 1.2 is release 1.1 with the duplicate filter fixed by a functional ECO"')
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"eco_frozen: {len(removed)} cells removed, {len(registers)} registers added and {len(set(stronger))}"
          " clock drivers made stronger are excepted")


if __name__ == "__main__":
    main()
