#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

FLOORPLAN_CHECK = Path(__file__).resolve().parent / "check_floorplan.py"
LINE = re.compile(r"^(PASS|FAIL)\s+utilization\s+([\d.]+) % \(([\d.]+) mm2 of cells over ([\d.]+) mm2\)\s*$")


def main():
    parser = argparse.ArgumentParser(description="utilization of a layout, as the floorplan check measures it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    command = [sys.executable, str(FLOORPLAN_CHECK), "--def", args.def_file, "--settings", *args.settings,
               "--lef", *args.lef, "--routed"]
    result = subprocess.run(command, capture_output=True, text=True)
    found = [LINE.match(line) for line in result.stdout.splitlines() if LINE.match(line)]
    if len(found) != 1:
        sys.stdout.write(result.stdout)
        sys.exit(f"utilization: the floorplan check gave no utilization (exit {result.returncode}) {result.stderr.strip()}")
    verdict, utilization, cells, free = found[0].groups()

    table = Path(args.out)
    table.parent.mkdir(parents=True, exist_ok=True)
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layout", "utilization_pct", "cell_area_mm2", "free_core_mm2", "result"])
        writer.writerow([args.def_file, utilization, cells, free, verdict.lower()])
    print(f"{verdict}  utilization of {args.def_file}: {utilization} % ({cells} mm2 of cells over {free} mm2 of core "
          f"less macros and keep-outs)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
