#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# interfaces of the functional mode and the clock that times them
INTERFACES = [
    ("pass-through", "clk_sys", r"^dma_in_", r"^dma_out_"),
    ("AHB-Lite and interrupts", "clk_sys", r"^(ahb_h|rst_sys_n)", r"^(ahb_h|irq)"),
    ("configuration ring", "clk_ring", r"^(ring_in_|rst_ring_n)", r"^ring_out_"),
    ("FlexRay transmitters", "clk_smp", None, r"^fr_[ab]_tx"),
]


def worst_slacks(table):
    # worst setup and hold slack of the paths from each input port and to each output port
    found = {}
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"port_mismatch: {table}:{number} is not understood")
            side, check, value, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
            start = fields[6] if len(fields) > 6 else ""
            if check not in ("setup", "hold", "output setup", "output hold"):
                continue
            kind = "setup" if side == "max" else "hold"
            for name in ((start, "in"), (endpoint, "out")):
                if "/" in name[0] or not name[0]:
                    continue
                key = (name[1], kind, name[0])
                found[key] = min(found.get(key, value), value)
    return found


def main():
    parser = argparse.ArgumentParser(description="clock mismatch that the port budgets tolerate at the top")
    parser.add_argument("--timing", required=True, type=Path, help="the sign-off's timing folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    for corner in args.corners:
        table = args.timing / "func" / corner / "sta.tsv"
        if not table.exists():
            sys.exit(f"port_mismatch: no table {table}")
        slacks = worst_slacks(table)
        for name, clock, inputs, outputs in INTERFACES:
            def worst(way, kind, pattern):
                values = [v for (w, k, port), v in slacks.items() if w == way and k == kind and re.match(pattern, port)]
                return min(values) if values else None
            in_setup = worst("in", "setup", inputs) if inputs else None
            in_hold = worst("in", "hold", inputs) if inputs else None
            out_setup = worst("out", "setup", outputs)
            out_hold = worst("out", "hold", outputs)
            if (inputs and (in_setup is None or in_hold is None)) or out_setup is None or out_hold is None:
                sys.exit(f"port_mismatch: {corner} has no port paths of the {name} interface")
            # a neighbour's clock later than the block's mean costs the inputs' setup and the outputs' hold
            late = min(v for v in (in_setup, out_hold) if v is not None)
            early = min(v for v in (in_hold, out_setup) if v is not None)
            rows.append([corner, name, clock, in_setup, in_hold, out_setup, out_hold, late, early])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "interface", "clock", "input_setup_ns", "input_hold_ns", "output_setup_ns",
                         "output_hold_ns", "neighbour_later_ns", "neighbour_earlier_ns"])
        for row in rows:
            writer.writerow([f"{v:.3f}" if isinstance(v, float) else ("" if v is None else v) for v in row])
    for row in rows:
        print(f"{row[0]:13s} {row[1]:24s} neighbour's clock may be {row[7]:.3f} ns later or {row[8]:.3f} ns earlier")


if __name__ == "__main__":
    main()
