#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

TYPICAL = "tt_025C_1v80"
FLOPS = re.compile(r"^sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp)_\d+$")
SLEWS = [0.05, 0.1, 0.2, 0.3, 0.4]


def groups(text, header):
    # each group that opens with the header, with its body up to the matching brace
    for match in re.finditer(header, text):
        start = text.index("{", match.end() - 1)
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match, text[start + 1:index]
                    break


def table(body, kind):
    group = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
    if not group:
        return None
    rows = [float(v) for v in re.search(r'index_1\s*\("([^"]*)"', group.group(1)).group(1).split(",")]
    columns = [float(v) for v in re.search(r'index_2\s*\("([^"]*)"', group.group(1)).group(1).split(",")]
    values = [float(v) for v in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", re.search(r"values\s*\((.*?)\);", group.group(1), re.S).group(1))]
    if len(values) != len(rows) * len(columns):
        sys.exit(f"flop_hold_scaling: a {kind} table of {len(values)} values does not fit its indices")
    return rows, columns, [values[r * len(columns):(r + 1) * len(columns)] for r in range(len(rows))]


def lookup(grid, x, y):
    rows, columns, values = grid

    def segment(index, value):
        for position in range(len(index) - 1):
            if value <= index[position + 1]:
                return position
        return len(index) - 2

    r = segment(rows, x)
    c = segment(columns, y)
    fx = (x - rows[r]) / (rows[r + 1] - rows[r])
    fy = (y - columns[c]) / (columns[c + 1] - columns[c])
    return (values[r][c] * (1 - fx) * (1 - fy) + values[r + 1][c] * fx * (1 - fy)
            + values[r][c + 1] * (1 - fx) * fy + values[r + 1][c + 1] * fx * fy)


def hold_tables(path):
    found = {}
    text = path.read_text()
    for match, body in groups(text, r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*'):
        name = match.group(1)
        if not FLOPS.match(name):
            continue
        for _, pin in groups(body, r'pin\s*\(\s*"?D"?\s*\)\s*'):
            for _, timing in groups(pin, r"timing\s*\(\s*\)\s*"):
                if re.search(r'timing_type\s*:\s*"?hold_rising"?', timing):
                    rise = table(timing, "rise_constraint")
                    fall = table(timing, "fall_constraint")
                    if rise is None or fall is None:
                        sys.exit(f"flop_hold_scaling: {name} in {path.name} has a hold check without both tables")
                    found[name] = (rise, fall)
    return found


def main():
    parser = argparse.ArgumentParser(description="growth of the plain flops' hold time from the typical corner")
    parser.add_argument("--lib-dir", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    typical = hold_tables(args.lib_dir / f"sky130_fd_sc_hd__{TYPICAL}.lib")
    if not typical:
        sys.exit("flop_hold_scaling: no plain flop with a hold check in the typical library")
    print(f"hold growth of the D pin from {TYPICAL}, clock and data slews {SLEWS[0]} to {SLEWS[-1]} ns")
    for corner in args.corners:
        tables = hold_tables(args.lib_dir / f"sky130_fd_sc_hd__{corner}.lib")
        missing = sorted(set(typical) - set(tables))
        if missing:
            sys.exit(f"flop_hold_scaling: {corner} lacks {', '.join(missing)}")
        worst = None
        for name in sorted(typical):
            growth = max(lookup(tables[name][edge], clock, data) - lookup(typical[name][edge], clock, data)
                         for edge in (0, 1) for clock in SLEWS for data in SLEWS)
            if worst is None or growth > worst[0]:
                worst = (growth, name)
        margin = max(0.0, math.ceil(worst[0] * 100 - 1e-9) / 100)
        print(f"{corner:14s} largest growth {worst[0]:+.4f} ns ({worst[1]}), margin {margin:.2f} ns")


if __name__ == "__main__":
    main()
