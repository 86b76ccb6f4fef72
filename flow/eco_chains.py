#!/usr/bin/env python3
"""The scan chain table of the ECO's layout: release 1.1's table with each new register ahead of the
register that the layout stage stitched it before (reports/chain_insertions.txt: new register, the
register after it, and the new register's place in um)."""

import argparse
import csv
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"eco_chains: {message}")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the released layout's chain table")
    parser.add_argument("--insertions", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = list(csv.DictReader(open(arguments.chains)))
    if not rows:
        fail(f"{arguments.chains}: no rows")
    before = defaultdict(list)
    count = 0
    for number, line in enumerate(open(arguments.insertions), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            fail(f"{arguments.insertions}:{number}: unparsed line {line.strip()!r}")
        name, peer, x, y = words
        before[plain(peer)].append((plain(name), x, y))
        count += 1
    if count == 0:
        fail(f"{arguments.insertions}: no new register was stitched")
    known = {row["instance"] for row in rows}
    for peer in before:
        if peer not in known:
            fail(f"{peer}, which a new register was stitched before, is on no chain of the table")

    positions = defaultdict(int)
    with open(arguments.out, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        for row in rows:
            for name, x, y in before.get(row["instance"], []):
                writer.writerow(dict(row, position=positions[row["chain"]], instance=name, x_um=x, y_um=y))
                positions[row["chain"]] += 1
            writer.writerow(dict(row, position=positions[row["chain"]]))
            positions[row["chain"]] += 1
    print(f"eco_chains: {count} new registers on the chains")


if __name__ == "__main__":
    main()
