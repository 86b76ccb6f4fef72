#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
OUTPUTS = ["ahb_hreadyout", "ahb_hresp", "irq", "ring_out_valid", "fr_a_txen_n", "fr_b_txen_n", "fr_a_txd",
           "fr_b_txd", "dma_out_valid", "scan_out"]


def fail(message):
    sys.exit(f"reset_x: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the SRAM models")
    parser.add_argument("--simulator", required=True, help="simulator command, with its thread count")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="applied to a copy of the RTL before the run")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # design.json names its files from the project's root, where the check runs
    root = Path.cwd()
    try:
        design = json.load(open(args.design))
        sources = [root / name for name in design["files"]]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.design}: {error}")
    cells = [Path(args.cells) / "primitives.v", Path(args.cells) / "sky130_fd_sc_hd.v"]
    macros = [Path(args.macros) / f"{name}.v" for name in design.get("macros") or []]
    for path in sources + cells + macros + [BENCH]:
        if not path.is_file():
            fail(f"missing {path}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.patch:
        if not Path(args.patch).is_file():
            fail(f"missing {args.patch}")
        copy = out / "source"
        shutil.rmtree(copy, ignore_errors=True)
        for path in sources:
            target = copy / path.relative_to(root)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        applied = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(args.patch).resolve())],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            fail(f"the patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
        sources = [copy / path.relative_to(root) for path in sources]

    files = out / "files.f"
    files.write_text("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY=#1"] + [str(path) for path in cells + macros + sources]
                               + [str(BENCH)]) + "\n")
    command = shlex.split(args.simulator) + ["-f", str(files), "--top", "reset_x_tb"]
    log = out / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"cannot run {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s, see {log}")

    figures, done, start, released = {}, False, None, None
    for line in open(log, errors="replace"):
        match = re.match(r"RESET output (\w+) samples (\d+) unknown (\d+) first_ns (-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif line.startswith("RESET checking from"):
            start = line.split()[-2]
        elif line.startswith("RESET released at"):
            released = line.split()[-2]
        elif line.startswith("RESET DONE"):
            done = True
        elif line.startswith("RESET"):
            fail(f"unparsed line: {line.strip()}")
    if result.returncode != 0 or not done or sorted(figures) != sorted(OUTPUTS):
        fail(f"the simulation ended with exit {result.returncode} and {len(figures)} of {len(OUTPUTS)} outputs read, see {log}")

    failed = []
    rows = []
    for name in OUTPUTS:
        samples, unknown, first = figures[name]
        passed = samples > 0 and unknown == 0
        rows.append([name, samples, unknown, f"{first:.1f}" if unknown else "", "pass" if passed else "fail"])
        if not passed:
            failed.append(name)
        print(f"{'PASS' if passed else 'FAIL'}  {name:14s} {samples} samples, {unknown} unknown"
              + (f", the first at {first:.1f} ns" if unknown else ""))

    table = out / "reset_x.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["output", "samples", "unknown", "first_unknown_ns", "result"])
        writer.writerows(rows)
    print(f"checked from {start} ns, resets released by {released} ns")
    print(f"{len(failed)} control outputs unknown after reset" if failed else f"no control output unknown after reset, {table}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
