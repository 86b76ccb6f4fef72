#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
LIMITED_BUSES = ("addr0", "addr1", "wmask0")


def strip_pin_limit(text, name):
    # the 0.04 ns limit on address and mask pins is met by no cell, so the SDC sets its own
    lines = text.split("\n")
    kept, bus, removed = [], None, []
    for line in lines:
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened:
            bus = opened.group(1)
        if bus in LIMITED_BUSES and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            removed.append(bus)
            continue
        kept.append(line)
    missing = sorted(set(LIMITED_BUSES) - set(removed))
    if missing or len(removed) != len(LIMITED_BUSES):
        sys.exit(f"{name}: expected one 0.04 ns max_transition on each of {', '.join(LIMITED_BUSES)}, found {removed}")
    return "\n".join(kept)


def add_gate_area(text, name, area):
    # the views carry no antenna data, so each input gets a gate area that the router can repair against
    out, pin, inputs, given = [], None, 0, 0
    for line in text.split("\n"):
        opened = re.match(r"\s*PIN\s+(\S+)", line)
        if opened:
            pin = opened.group(1)
        if re.match(r"\s*END\s+" + re.escape(pin or "") + r"\s*$", line):
            pin = None
        if "ANTENNA" in line:
            given += 1
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {area} ;")
            inputs += 1
    if given:
        sys.exit(f"{name}: the LEF already has antenna data, refusing to add more")
    if inputs == 0:
        sys.exit(f"{name}: no input pin found")
    return "\n".join(out), inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macros", required=True, help="the kit's sky130_sram_macros folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-area", default="0.06")
    args = parser.parse_args()

    source = Path(args.macros)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        liberty = source / "lib" / f"{name}_TT_1p8V_25C.lib"
        lef = source / "lef" / f"{name}.lef"
        for path in (liberty, lef):
            if not path.is_file():
                sys.exit(f"missing {path}")

        (out / liberty.name).write_text(strip_pin_limit(liberty.read_text(), liberty.name))
        text, inputs = add_gate_area(lef.read_text(), lef.name, args.gate_area)
        (out / lef.name).write_text(text)
        print(f"{name}: liberty without the address and mask limit, {inputs} input pins with a gate area")


if __name__ == "__main__":
    main()
