#!/usr/bin/env python3
import argparse
import csv
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"


def fail(message):
    sys.exit(f"scan_shift: {message}")


def read_chains(path):
    chains = {index: {"flops": 0, "lockups": 0} for index in range(CHAINS)}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                index = int(row["chain"])
                kind = row["kind"]
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
            if index not in chains or kind not in ("flop", "lockup"):
                fail(f"{path}: unexpected chain {index} or kind {kind}")
            chains[index]["flops" if kind == "flop" else "lockups"] += 1
    empty = [index for index, chain in chains.items() if chain["flops"] == 0]
    if empty:
        fail(f"{path}: no flops on chains {empty}")
    return chains


def returned_after(sent, seen):
    # the number of rising edges after which the output repeats the input, if any
    for shift in range(len(seen)):
        compared = len(seen) - shift
        if compared < len(sent) // 2:
            break
        if all(seen[k + shift] == sent[k] for k in range(compared)):
            return shift + 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the layout")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the SRAM models")
    parser.add_argument("--simulator", required=True, help="simulator command, with its thread count")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, BENCH):
        if not Path(path).is_file():
            fail(f"missing {path}")
    cells = [Path(args.cells) / "primitives.v", Path(args.cells) / "sky130_fd_sc_hd.v"]
    text = Path(args.netlist).read_text()
    if not re.search(r"^\s*module\s+frcc\b", text, re.M):
        fail(f"{args.netlist} holds no module frcc")
    macros = sorted({Path(args.macros) / f"{name}.v" for name in re.findall(r"^\s*(sky130_sram_\w+)\s", text, re.M)})
    for path in cells + macros:
        if not path.is_file():
            fail(f"missing {path}")
    chains = read_chains(args.chains)
    longest = max(chain["flops"] + chain["lockups"] for chain in chains.values())

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    # sequential cells get a unit clock-to-output delay so that no flop sees its neighbour's new value
    # through a deeper clock branch in a zero-delay run
    files.write_text("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
                               + [str(path) for path in cells + macros]
                               + [str(Path(args.netlist).resolve()), str(BENCH)]) + "\n")

    command = shlex.split(args.simulator) + ["-f", str(files), "--top", "scan_shift_tb", f"+longest={longest}"]
    log = out / "simulation.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"cannot run {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s, see {log}")

    sent, seen, done = {}, {}, False
    for line in open(log, errors="replace"):
        match = re.match(r"SCAN chain (\d+) (in|out) ([01xz]+)\s*$", line)
        if match:
            (sent if match.group(2) == "in" else seen)[int(match.group(1))] = match.group(3)
        elif line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("SCAN ERROR"):
            fail(line.strip())
    if result.returncode != 0 or not done or sorted(sent) != list(range(CHAINS)) or sorted(seen) != list(range(CHAINS)):
        fail(f"the simulation ended with exit {result.returncode} and {len(seen)} of {CHAINS} chains read, see {log}")

    rows, failed = [], []
    for index in range(CHAINS):
        flops = chains[index]["flops"]
        # a lockup latch is open while its launching clock is low, so it adds no cycle
        expected = flops
        compared = len(seen[index]) - expected + 1
        mismatches = sum(seen[index][k + expected - 1] != sent[index][k] for k in range(compared))
        unknown = sum(value in "xz" for value in seen[index][expected - 1:])
        observed = returned_after(sent[index], seen[index])
        passed = mismatches == 0 and observed == expected
        rows.append([index, flops, chains[index]["lockups"], expected, observed if observed else "none",
                     compared, mismatches, unknown, "pass" if passed else "fail"])
        if not passed:
            failed.append(index)
        print(f"{'PASS' if passed else 'FAIL'}  chain {index}: {flops} flops, {chains[index]['lockups']} lockup latches, "
              f"{compared} bits compared after {expected} cycles, {mismatches} differ ({unknown} unknown), "
              f"output repeats the input after {observed if observed else 'no'} cycles")

    table = out / "scan_shift.csv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "flops", "lockups", "expected_cycles", "observed_cycles", "compared_bits",
                         "mismatches", "unknown_bits", "result"])
        writer.writerows(rows)
    print(f"{len(failed)} of {CHAINS} chains fail" if failed else f"all {CHAINS} chains shift through, {table}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
