#!/usr/bin/env python3
import argparse
import csv
import re
import sys

PIN = re.compile(r"^\s*PIN\s+(\S+)")
END = re.compile(r"^\s*END\s+(\S+)")
ANTENNA = re.compile(r"^\s*(ANTENNA\w+)\s+([-\d.]+)(?:\s+LAYER\s+(\S+))?\s*;")
MODEL = re.compile(r"^\s*ANTENNAMODEL\s+(\S+)\s*;")


def read_antennas(path):
    pins = {}
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                model = ""
                pins.setdefault(pin, {})
                continue
            match = END.match(line)
            if match and match.group(1) == pin:
                pin = None
                continue
            match = MODEL.match(line)
            if match:
                model = match.group(1)
                continue
            if "ANTENNA" in line:
                match = ANTENNA.match(line)
                if match is None:
                    sys.exit(f"antenna_changes: {path}:{number}: unparsed line {line.strip()!r}")
                if pin is None:
                    continue
                key = (match.group(1), match.group(3) or "", model)
                if key in pins[pin]:
                    sys.exit(f"antenna_changes: {path}:{number}: {pin} gives {' '.join(key)} twice")
                pins[pin][key] = match.group(2)
    if not pins:
        sys.exit(f"antenna_changes: {path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description="antenna figures that differ between two abstracts of a block")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_antennas(args.before)
    after = read_antennas(args.after)
    if set(before) != set(after):
        sys.exit(f"antenna_changes: the abstracts have other pins: {sorted(set(before) ^ set(after))[:5]}")

    rows = []
    changed = set()
    for pin in sorted(before):
        for key in sorted(set(before[pin]) | set(after[pin])):
            old = before[pin].get(key, "")
            new = after[pin].get(key, "")
            if old != new:
                rows.append([pin, key[0], key[1], key[2], old, new])
                changed.add(pin)

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "figure", "layer", "model", "before", "after"])
        writer.writerows(rows)
    print(f"antenna_changes: {len(changed)} of {len(before)} pins have other antenna figures, {len(rows)} figures")


if __name__ == "__main__":
    main()
