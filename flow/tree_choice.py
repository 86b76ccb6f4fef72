#!/usr/bin/env python3
"""Chooses among candidate clock trees, each built from the same placement with other leaf clusters.

The tree builder's result moves by tenths of a nanosecond with small changes of its settings or of the
placement, and its own wire estimate put the trees of r13 up to 0.6 ns earlier than the sign-off did. The
open timer's placement estimate with the platform's wire values came within 0.13 ns of the sign-off's
extraction on r12 and r13, so each candidate is timed by it: the latest late arrival of each clock at the
slow corner, over registers and macro clock pins, against its aim, and the slew at the register clock pins
at the typical corner against the sign-off's limit less a reserve for the routes. The candidate with the
least worst ratio of arrival to aim among those within the slew and skew limits is kept."""
import argparse
import csv
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "tree_choice.tcl"


def fail(message):
    sys.exit(f"tree_choice: {message}")


def run_timer(args, candidate, corner_lib, tag):
    folder = Path(args.trees) / candidate.replace(":", "_")
    def_file = folder / "6_clock_tree.def"
    if not def_file.is_file():
        fail(f"missing {def_file}")
    out = folder / f"choice_{tag}.csv"
    out.unlink(missing_ok=True)
    log = folder / f"choice_{tag}.log"
    environment = dict(os.environ, CHOICE_THREADS=str(args.threads), CHOICE_LEFS=" ".join(args.lef),
                       CHOICE_LIBS=" ".join([corner_lib] + args.macro_libs), CHOICE_DEF=str(def_file),
                       CHOICE_SDC=args.sdc, CHOICE_RC=args.rc, CHOICE_OUT=str(out),
                       CHOICE_CLOCKS=" ".join(args.aims[0::2]))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(args.sta) + [str(SCRIPT)], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the timer ran past 1800 s on {candidate} ({tag}), see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or not out.is_file() or "Error:" in text:
        fail(f"the timer failed on {candidate} ({tag}), see {log}")
    rows = list(csv.DictReader(open(out)))
    if not rows:
        fail(f"{out} lists no clock pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trees", required=True, help="folder with one folder for each candidate")
    parser.add_argument("--candidates", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--typical-lib", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--aims", nargs="+", required=True, help="CLOCK NS pairs: the latest arrival aimed at")
    parser.add_argument("--slew-limit", type=float, required=True, help="register clock pin slew at tt, ns")
    parser.add_argument("--skew-limit", type=float, required=True, help="arrival spread of a clock, ns")
    parser.add_argument("--sta", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.aims) % 2:
        fail("--aims takes pairs of clock and time")
    aims = {clock: float(time) for clock, time in zip(args.aims[0::2], args.aims[1::2])}

    jobs = [(candidate, lib, tag) for candidate in args.candidates
            for lib, tag in ((args.slow_lib, "slow"), (args.typical_lib, "typical"))]
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(lambda job: run_timer(args, *job), jobs))
    timed = {(candidate, tag): rows for (candidate, _, tag), rows in zip(jobs, results)}

    table = []
    for candidate in args.candidates:
        slow, typical = timed[(candidate, "slow")], timed[(candidate, "typical")]
        row = {"candidate": candidate}
        ratios, within = [], True
        for clock, aim in aims.items():
            times = [float(item["arrival_ns"]) for item in slow if item["clock"] == clock]
            if not times:
                fail(f"no clock pins of {clock} in candidate {candidate}")
            row[f"{clock}_last_ns"] = f"{max(times):.3f}"
            row[f"{clock}_skew_ns"] = f"{max(times) - min(times):.3f}"
            ratios.append(max(times) / aim)
            within &= max(times) - min(times) <= args.skew_limit
        slew = max(float(item["slew_ns"]) for item in typical if item["macro"] == "0")
        row["typical_slew_ns"] = f"{slew:.3f}"
        within &= slew <= args.slew_limit
        row["score"] = f"{max(ratios):.4f}"
        row["within_limits"] = "yes" if within else "no"
        table.append(row)

    allowed = [row for row in table if row["within_limits"] == "yes"] or table
    chosen = min(allowed, key=lambda row: (float(row["score"]), args.candidates.index(row["candidate"])))
    for row in table:
        row["chosen"] = "yes" if row is chosen else ""
        print("tree_choice: " + " ".join(f"{key} {value}" for key, value in row.items()))
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0].keys()))
        writer.writeheader()
        writer.writerows(table)
    if chosen["within_limits"] != "yes":
        print("tree_choice: no candidate is within the slew and skew limits; the least late one is kept")
    print(f"tree_choice: chosen {chosen['candidate']}")


if __name__ == "__main__":
    main()
