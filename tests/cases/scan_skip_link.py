#!/usr/bin/env python3
# Bad on purpose: one link of chain 5 is rewired past the flop before it, so the chain is one flop
# shorter than the chain table says. scripts/scan_shift.py must fail chain 5 on the netlist this writes:
#   python3 tests/cases/scan_skip_link.py build/frcc/layout/5_placed.v build/frcc/layout/chains.csv \
#     build/checks/cases/scan_skip_link.v
import csv
import re
import sys

CHAIN = "5"
POSITION = 500

netlist, table, output = sys.argv[1:4]
with open(table) as handle:
    rows = {int(row["position"]): row["instance"] for row in csv.DictReader(handle) if row["chain"] == CHAIN}
text = open(netlist).read()


def scan_input(instance):
    match = re.search(r"\\" + re.escape(instance) + r" \s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"no instance {instance}")
    return match, re.search(r"\.SCD\(([^)]*)\)", match.group(1))


skipped_match, skipped_input = scan_input(rows[POSITION - 1])
target_match, target_input = scan_input(rows[POSITION])
start = target_match.start(1) + target_input.start(1)
end = target_match.start(1) + target_input.end(1)
open(output, "w").write(text[:start] + skipped_input.group(1) + text[end:])
print(f"{rows[POSITION]} now shifts from {skipped_input.group(1).strip()}, past {rows[POSITION - 1]}")
