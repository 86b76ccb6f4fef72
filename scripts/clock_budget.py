#!/usr/bin/env python3
"""The clock budget of the specification against the built tree: the clock path of the latest register of
each clock at the slow corner, stage by stage (pin, clock mux, trunk, clock gate, levels, leaf, and the wire
into each), read from the timer's report with the constraints' derates, and the first, mean and last
register arrival at every corner from the own clock report's tables."""
import argparse
import csv
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "clock_budget.tcl"
CLOCKS = ["clk_sys", "clk_smp"]
STAGES = ["pin", "clock mux", "trunk", "trunk wire", "clock gate", "levels", "level wire", "leaf", "leaf wire"]
LINE = re.compile(r"^\s*(?:\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")


def fail(message):
    sys.exit(f"clock_budget: {message}")


def read_budget(path):
    budget = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            try:
                budget.setdefault(row["clock"], {})[row["stage"]] = float(row["budget_ns"])
            except (KeyError, ValueError):
                fail(f"{path}: unparsed row {row}")
    for clock in CLOCKS:
        missing = [stage for stage in STAGES if stage not in budget.get(clock, {})]
        if missing:
            fail(f"{path}: no budget for {clock} {', '.join(missing)}")
    return budget


def stages_of(clock, register, lines):
    """Splits the clock part of one path report into the budget's stages."""
    points = []
    for line in lines:
        found = LINE.match(line)
        if not found:
            continue
        delay, time, _, pin, cell = found.groups()
        points.append((pin, cell, float(delay), float(time)))
        if pin.startswith(register + "/"):
            break
    else:
        fail(f"the report of {clock} never reaches {register}")
    if not points or points[0][1] != "in":
        fail(f"the report of {clock} does not start at its port")

    # cells in path order: (instance, master, delay of its output, delay of the wire into it)
    cells, wire = [], points[0][2]
    pin_time = points[0][2]
    for pin, cell, delay, _ in points[1:]:
        instance, _, port = pin.rpartition("/")
        if instance == register:
            cells.append((register, cell, 0.0, delay))
            break
        if cell.startswith("sky130") and port in ("A", "A0", "A1", "CLK", "S"):
            wire = delay
        else:
            cells.append((instance, cell, delay, wire))
            wire = 0.0
    figures = dict.fromkeys(STAGES, 0.0)
    figures["pin"] = pin_time
    gate = next((i for i, (_, master, _, _) in enumerate(cells) if re.search(r"dlclkp", master)), None)
    tree = [i for i, (name, _, _, _) in enumerate(cells) if name.startswith("clkbuf_")]
    leaf = tree[-1] if tree else None
    levels = 0
    for i, (name, master, delay, wire_in) in enumerate(cells):
        if name == register:
            figures["leaf wire"] += wire_in
        elif re.search(r"mux2", master):
            figures["pin"] += wire_in
            figures["clock mux"] += delay
        elif re.search(r"dlclkp", master):
            figures["trunk wire"] += wire_in
            figures["clock gate"] += delay
        elif i == leaf:
            figures["level wire" if gate is not None else "trunk wire"] += wire_in
            figures["leaf"] += delay
        elif gate is not None and i > gate:
            figures["level wire"] += wire_in
            figures["levels"] += delay
            levels += 1
        else:
            figures["trunk wire"] += wire_in
            figures["trunk"] += delay
    trunk = sum(1 for i, (name, master, _, _) in enumerate(cells)
                if name != register and not re.search(r"mux2|dlclkp", master) and i != leaf
                and not (gate is not None and i > gate))
    return figures, cells, trunk, levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="", help="slow-corner parasitics; estimated from placement if left out")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="slow-corner cell library, then the macro libraries")
    parser.add_argument("--rc", required=True)
    parser.add_argument("--budget", required=True, help="the specification's budget table, doc/clock_budget.csv")
    parser.add_argument("--arrivals", required=True, help="folder of the own clock report's arrival tables")
    parser.add_argument("--sta", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", help="the tables as reStructuredText, for a run record")
    args = parser.parse_args()

    budget = read_budget(args.budget)
    for path in [args.def_file, args.sdc, args.rc, SCRIPT] + args.lef + args.lib + ([args.spef] if args.spef else []):
        if not Path(path).is_file():
            fail(f"missing {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    paths = out / "paths.txt"
    for stale in [paths] + [Path(f"{paths}.{clock}") for clock in CLOCKS]:
        stale.unlink(missing_ok=True)
    environment = dict(os.environ, BUDGET_THREADS=args.threads, BUDGET_DEF=args.def_file, BUDGET_SDC=args.sdc,
                       BUDGET_SPEF=args.spef, BUDGET_RC=args.rc, BUDGET_LEFS=" ".join(args.lef),
                       BUDGET_LIBS=" ".join(args.lib), BUDGET_OUT=str(paths), BUDGET_CLOCKS=" ".join(CLOCKS))
    log = out / "timer.log"
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.sta) + [str(SCRIPT)], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or not paths.is_file() or "Error:" in text:
        fail(f"the timer failed, see {log}")

    reports = {}
    for line in paths.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or words[0] != "register":
            fail(f"{paths}: unparsed line {line}")
        _, clock, register, _, report = words
        if not Path(report).is_file():
            fail(f"missing {report}")
        reports[clock] = (clock, register, Path(report).read_text().splitlines())
    rows = []
    for clock in CLOCKS:
        if clock not in reports:
            fail(f"no path of {clock} in {paths}")
        _, register, lines = reports[clock]
        figures, cells, trunk, levels = stages_of(clock, register, lines)
        print(f"{clock}: latest register {register}, {trunk} trunk cells, {levels} level cells under the gate")
        for stage in STAGES:
            rows.append([clock, stage, budget[clock][stage], round(figures[stage], 3)])
        rows.append([clock, "total", round(sum(budget[clock].values()), 3), round(sum(figures.values()), 3)])
        for name, master, delay, wire_in in cells:
            print(f"    {name:48} {master:28} wire {wire_in:6.3f}  cell {delay:6.3f}")

    arrivals = []
    for corner in ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]:
        table = Path(args.arrivals) / f"arrivals_{corner}.csv"
        if not table.is_file():
            fail(f"missing {table}")
        with open(table) as handle:
            sinks = list(csv.DictReader(handle))
        for clock in CLOCKS:
            times = [float(row["arrival_ns"]) for row in sinks
                     if row["clock"] == clock and not row["cell"].startswith("sky130_sram_")]
            if not times:
                fail(f"no registers of {clock} in {table}")
            arrivals.append([clock, corner, len(times), f"{min(times):.3f}", f"{statistics.fmean(times):.3f}",
                             f"{max(times):.3f}"])

    with open(out / "budget.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock", "stage", "budget_ns", "built_ns"])
        writer.writerows(rows)
    with open(out / "arrivals.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock", "corner", "registers", "first_ns", "mean_ns", "last_ns"])
        writer.writerows(arrivals)
    print(f"{'clock':8} {'stage':12} {'budget':>7} {'built':>7}")
    for clock, stage, planned, built in rows:
        print(f"{clock:8} {stage:12} {planned:7.3f} {built:7.3f}")
    for row in arrivals:
        print("{:8} {:13} {:5} registers  first {} mean {} last {} ns".format(*row))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(f".. generated by scripts/clock_budget.py from {args.def_file}\n\n")
            handle.write(".. list-table:: Budget and built tree, latest register, ss, late, derates in\n"
                         "   :header-rows: 1\n\n   * - clock\n     - stage\n     - budget (ns)\n     - built (ns)\n")
            for clock, stage, planned, built in rows:
                handle.write(f"   * - {clock}\n     - {stage}\n     - {planned:.3f}\n     - {built:.3f}\n")
            handle.write("\n.. list-table:: Register arrivals, late, derates in\n   :header-rows: 1\n\n"
                         "   * - clock\n     - corner\n     - registers\n     - first (ns)\n     - mean (ns)\n"
                         "     - last (ns)\n")
            for row in arrivals:
                handle.write("   * - " + "\n     - ".join(str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
