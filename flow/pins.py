#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import read_netlist_ports  # noqa: E402

# track offset and pitch of the pin layers, in um
TRACKS = {"met2": (0.23, 0.46), "met3": (0.34, 0.68)}
CLOCKS = ("clk_sys", "clk_ring", "clk_smp", "clk_scan")


def bits(ports, pattern, descending=True):
    # ports that match a regular expression, bus bits from the top bit down
    found = [name for name, _ in ports if re.fullmatch(pattern, name)]

    def key(name):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        return (match.group(1), -int(match.group(2)) if descending else int(match.group(2))) if match else (name, 0)
    return sorted(found, key=key)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def spread(names, centre, pitch, layer):
    # places along an edge, centred, with a free slot on each side of a clock
    slots = []
    for name in names:
        if name in CLOCKS:
            slots += [None, name, None]
        else:
            slots.append(name)
    start = centre - pitch * (len(slots) - 1) / 2
    return {name: on_track(start + index * pitch, layer) for index, name in enumerate(slots) if name}


def pitch_for(count, span, layer, widest):
    _, track = TRACKS[layer]
    steps = max(2, min(widest, math.floor(span * 0.9 / count / track)))
    return steps * track


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    ports = read_netlist_ports(args.netlist)
    geometry = json.load(open(args.geometry))
    _, _, die_width, die_height = geometry["die"]
    vertical = os.environ.get("IO_PLACER_V", "met2")
    horizontal = os.environ.get("IO_PLACER_H", "met3")

    # north: the configuration ring west of the AHB slave, each around its own clock
    ring = (bits(ports, r"rst_ring_n") + bits(ports, r"ring_in_valid") + bits(ports, r"ring_in_data\[\d+\]")
            + bits(ports, r"clk_ring") + bits(ports, r"ring_out_valid") + bits(ports, r"ring_out_data\[\d+\]"))
    ahb_in = (bits(ports, r"rst_sys_n") + bits(ports, r"ahb_hsel") + bits(ports, r"ahb_hready") + bits(ports, r"ahb_htrans\[\d+\]")
              + bits(ports, r"ahb_hwrite") + bits(ports, r"ahb_hsize\[\d+\]") + bits(ports, r"ahb_hburst\[\d+\]")
              + bits(ports, r"ahb_hprot\[\d+\]") + bits(ports, r"ahb_hmastlock") + bits(ports, r"ahb_haddr\[\d+\]"))
    ahb_data = bits(ports, r"ahb_hwdata\[\d+\]") + bits(ports, r"ahb_hrdata\[\d+\]")
    ahb_out = bits(ports, r"ahb_hreadyout") + bits(ports, r"ahb_hresp") + bits(ports, r"irq\[\d+\]")
    north = ring + ahb_in + ["clk_sys"] + ahb_out + ahb_data
    x1, x2 = geometry["north_centre"]
    pitch = pitch_for(len(north) + 6, x2 - x1, vertical, 6)
    north_x = spread(north, (x1 + x2) / 2, pitch, vertical)

    # south: each channel under its FIFO, test and the sample clock in the middle
    fr_a = bits(ports, r"fr_a_\w+")
    fr_b = bits(ports, r"fr_b_\w+")
    test = (bits(ports, r"scan_in\[\d+\]", descending=False) + bits(ports, r"scan_en") + bits(ports, r"scan_mode")
            + bits(ports, r"clk_scan") + bits(ports, r"rst_smp_n")
            + bits(ports, r"scan_out\[\d+\]", descending=False))
    x1, x2 = geometry["south_centre"]
    south_pitch = pitch_for(len(test) + 6, max(x2 - x1, 200.0), vertical, 6)
    south_x = spread(test, (x1 + x2) / 2, south_pitch, vertical)
    # the sample clock enters under the west lookup, which is about as near its farthest registers as
    # the edge allows; the clock-sync tables, a third of them, lie at the west end of the middle band
    south_x.update(spread(bits(ports, r"clk_smp"), geometry["west_lookup_centre"], south_pitch, vertical))
    south_x.update(spread(fr_a, geometry["codec"]["0"][0], south_pitch, vertical))
    south_x.update(spread(fr_b, geometry["codec"]["1"][0], south_pitch, vertical))

    # pass-through: each bit straight across the middle band, west to east
    passing = ["valid"] + [f"ecc[{i}]" for i in range(7, -1, -1)] + [f"data[{i}]" for i in range(63, -1, -1)]
    y1, y2 = geometry["middle_band"]
    side_pitch = pitch_for(len(passing), y2 - y1, horizontal, 4)
    side_y = spread(passing, (y1 + y2) / 2, -side_pitch, horizontal)

    placed = {}
    for name, x in north_x.items():
        placed[name] = ("north", vertical, x, die_height)
    for name, x in south_x.items():
        placed[name] = ("south", vertical, x, 0.0)
    for bit, y in side_y.items():
        placed[f"dma_in_{bit}"] = ("west", horizontal, 0.0, y)
        placed[f"dma_out_{bit}"] = ("east", horizontal, die_width, y)

    names = {name for name, _ in ports}
    missing = sorted(names - set(placed))
    unknown = sorted(set(placed) - names)
    if missing or unknown:
        sys.exit(f"pins: no place for {missing}, no port for {unknown}")
    for edge in ("north", "south", "west", "east"):
        along = sorted(v[2] if edge in ("north", "south") else v[3] for v in placed.values() if v[0] == edge)
        if any(b - a < 0.45 for a, b in zip(along, along[1:])):
            sys.exit(f"pins: two pins share a track on the {edge} edge")

    with open(args.tcl, "w") as out:
        for name in sorted(placed, key=lambda n: (placed[n][0], placed[n][2], placed[n][3])):
            edge, layer, x, y = placed[name]
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary\n")

    with open(args.table, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["order", "bit", "west_port", "east_port", "y_um", "layer"])
        for order, bit in enumerate(passing):
            table.writerow([order, bit, f"dma_in_{bit}", f"dma_out_{bit}", side_y[bit], horizontal])

    with open(args.pins, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["port", "edge", "layer", "x_um", "y_um"])
        for name in sorted(placed, key=lambda n: (placed[n][0], placed[n][2], placed[n][3])):
            edge, layer, x, y = placed[name]
            table.writerow([name, edge, layer, x, y])


if __name__ == "__main__":
    main()
