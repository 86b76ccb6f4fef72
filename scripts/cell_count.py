#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.DOTALL)


def read_liberty(path):
    """{cell: {"pins": {pin: direction}, "functions": {pin: text}, "store": bool, "gate": bool}}"""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in Path(path).read_text(errors="replace").split("\n"):
        opened = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if opened:
            cell = {"pins": {}, "functions": {}, "store": False, "gate": False}
            cells[opened.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            named = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if named and pin is None:
                pin, pin_depth = named.group(1), depth
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cell["store"] = True
            if "clock_gating_integrated_cell" in line:
                cell["gate"] = True
            if pin is not None:
                direction = re.search(r"direction\s*:\s*\"?(\w+)", line)
                if direction:
                    cell["pins"][pin] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
                if function:
                    cell["functions"][pin] = function.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def kind(cell):
    inputs = [p for p, d in cell["pins"].items() if d in ("input", "inout")]
    outputs = [p for p, d in cell["pins"].items() if d in ("output", "inout")]
    if not outputs and len(inputs) < 2:
        return "physical"
    if cell["gate"]:
        return "clock gate"
    if cell["store"]:
        return "register"
    functions = [cell["functions"].get(p, "") for p in outputs]
    if all(re.fullmatch(r"\s*\(?\s*[01]\s*\)?\s*", f) for f in functions):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1 and functions[0].strip(" ()") == inputs[0]:
        return "buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="count the cells of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty, not counted")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        library.update(read_liberty(path))
    macros = set()
    for path in args.macro_lib:
        macros.update(read_liberty(path))

    used, unconnected = collections.Counter(), set()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(args.netlist).read_text(), flags=re.DOTALL)
    for statement in text.split(";"):
        found = INSTANCE.fullmatch(statement)
        if found and found.group(1) not in KEYWORDS:
            used[found.group(1)] += 1
            if "." not in found.group(3):
                unconnected.add(found.group(1))
    if not used:
        sys.exit(f"{args.netlist}: no instances found")
    for name in unconnected - library.keys() - macros:
        library[name] = {"pins": {}, "functions": {}, "store": False, "gate": False}
    unknown = sorted(name for name in used if name not in library and name not in macros)
    if unknown:
        sys.exit(f"{args.netlist}: no Liberty for {', '.join(unknown)}")

    by_kind = collections.Counter()
    for name, count in used.items():
        by_kind["macro" if name in macros else kind(library[name])] += count
    cells = sum(count for k, count in by_kind.items() if k not in ("macro", "physical"))
    logic = cells - by_kind["buffer"] - by_kind["tie"]

    rows = [
        ("standard cells, macros excluded", cells),
        ("logic_cells, buffers and ties aside", logic),
        ("registers", by_kind["register"]),
        ("clock gates", by_kind["clock gate"]),
        ("buffers", by_kind["buffer"]),
        ("ties", by_kind["tie"]),
        ("macros", by_kind["macro"]),
        ("physical cells", by_kind["physical"]),
    ]
    width = max(len(label) for label, _ in rows)
    lines = [f"{args.netlist}", ""]
    lines += [f"{label:<{width}}  {value:>7}" for label, value in rows]
    lines += ["", "by cell"]
    lines += [f"{name:<{width}}  {count:>7}" for name, count in sorted(used.items())]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:2 + len(rows)]))


if __name__ == "__main__":
    main()
