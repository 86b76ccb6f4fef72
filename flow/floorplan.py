#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lefdef import placed_size, read_lef, read_netlist_instances, transform  # noqa: E402

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
LOOKUP = "sky130_sram_1kbyte_1rw1r_8x1024_8"
FIFO = "sky130_sram_1kbyte_1rw1r_32x256_8"

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GRID = 0.005

UNTURNED = ("R0", "MX", "MY", "R180")
TURNED = ("R90", "R270", "MXR90", "MYR90")

PORT0 = re.compile(r"^(clk0|csb0|web0|wmask0|addr0|din0|dout0)")
PORT1 = re.compile(r"^(clk1|csb1|addr1|dout1)")


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"floorplan: setting {name} is not given")
    return value


def snap(value, step, mode="round"):
    count = value / step
    if mode == "up":
        count = math.ceil(count - 1e-6)
    elif mode == "down":
        count = math.floor(count + 1e-6)
    else:
        count = round(count)
    return round(count * step, 4)


def find(instances, master, pattern):
    # macro instances of one master, by the number in their instance path
    found = {}
    for name, cell in instances:
        if cell != master:
            continue
        index = re.search(pattern, name)
        if not index:
            sys.exit(f"floorplan: {name} of {master} does not match {pattern}")
        found[int(index.group(1))] = name
    return found


def pin_centres(master, orient, origin):
    # signal pin centres of a placed macro, by port
    ports = {0: [], 1: []}
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND") or not pin.rects:
            continue
        port = 0 if PORT0.match(pin.name) else 1 if PORT1.match(pin.name) else None
        if port is None:
            continue
        _, (x1, y1, x2, y2) = pin.rects[0]
        x, y = transform(orient, (x1 + x2) / 2, (y1 + y2) / 2, master.width, master.height)
        ports[port].append((origin[0] + x, origin[1] + y))
    return ports


def best_orientation(master, choices, origin_of, targets):
    # the orientation that brings each port's pins closest to the logic that it serves
    scores = []
    for orient in choices:
        ports = pin_centres(master, orient, origin_of(orient))
        cost = 0.0
        for port, (tx, ty) in targets.items():
            cost += sum(abs(x - tx) + abs(y - ty) for x, y in ports[port])
        scores.append((cost, orient))
    return min(scores)[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--geometry", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    instances = read_netlist_instances(args.netlist)

    utilization = float(setting("CORE_UTILIZATION")) / 100
    aspect = float(setting("CORE_ASPECT_RATIO"))
    halo = float(setting("MACRO_PLACE_HALO").split()[0])
    channel = float(setting("MACRO_PLACE_CHANNEL").split()[0])
    north_edge, south_edge = (float(v) for v in setting("MACRO_EDGE_CHANNEL").split())
    lookup_channel = float(setting("LOOKUP_CHANNEL"))
    margin_x, margin_y = (float(v) for v in setting("CORE_MARGIN").split())
    top_pitch, top_offset = (float(v) for v in setting("MACRO_TOP_GRID").split())

    # cell area of the netlist, and what scan adds
    cell_area = 0.0
    scan_area = 0.0
    cells = 0
    flops = 0
    for name, cell in instances:
        master = masters.get(cell)
        if master is None:
            sys.exit(f"floorplan: no LEF for {cell} ({name})")
        if master.kind.startswith("BLOCK"):
            continue
        area = master.width * master.height
        cell_area += area
        cells += 1
        twin = re.sub(r"__(e?)df", lambda m: "__sedf" if m.group(1) else "__sdf", cell)
        if twin != cell:
            flops += 1
            scan_area += masters[twin].width * masters[twin].height - area

    # the core is sized for the routed cell area of the last layout, over the free core as the
    # utilization check counts it (core less each macro and its keep-out, clipped at the core edge)
    needed = float(setting("LAYOUT_CELL_AREA")) * 1e6

    # macros by role
    banks = find(instances, BANK, r"g_mram\[(\d+)\]")
    lookups = find(instances, LOOKUP, r"g_lookup\[(\d+)\]")
    fifos = find(instances, FIFO, r"g_channel\[(\d+)\]")
    if sorted(banks) != [0, 1, 2, 3] or sorted(lookups) != [0, 1] or sorted(fifos) != [0, 1]:
        sys.exit(f"floorplan: expected four banks, two lookups and two FIFOs, found {banks} {lookups} {fifos}")
    bank, lookup, fifo = masters[BANK], masters[LOOKUP], masters[FIFO]

    # widths of the two tiers at the least channels
    bank_width = bank.height
    north_least = 4 * bank_width + 3 * channel + 2 * north_edge
    south_least = 2 * (fifo.width + lookup.width) + 2 * channel + lookup_channel + 2 * south_edge
    macro_area = sum((m.width + 2 * halo) * (m.height + 2 * halo) for m in [bank] * 4 + [lookup] * 2 + [fifo] * 2)
    free_needed = needed / utilization

    # four site steps of rounding are lost when the columns are put on the site grid
    width = max(north_least, south_least, math.sqrt((macro_area + free_needed) / aspect)) + 4 * SITE_WIDTH
    width = snap(width, SITE_WIDTH, "up")
    least_height = 2 * channel + halo + bank.width + lookup.height

    die_width = snap(width + 2 * margin_x, SITE_WIDTH, "up")
    core_x0 = snap(margin_x, SITE_WIDTH, "up")
    core_y0 = snap(margin_y, ROW_HEIGHT, "up")
    core_x1 = core_x0 + snap(width, SITE_WIDTH, "up")

    def top_on_grid(top, mode):
        return round(snap(top - top_offset, top_pitch, mode) + top_offset, 4)

    # each tier from both edges inwards on the site grid, so that rounding only widens the centre
    # an outer macro whose channel is only its keep-out stands flush with it, off the site grid, so
    # that no sliver of row is left beside it
    def columns(widths, edge):
        if edge <= halo:
            left = [round(core_x0 + halo, 4)]
            right = [round(core_x1 - halo - widths[3], 4)]
        else:
            left = [snap(core_x0 + edge, SITE_WIDTH, "up")]
            right = [snap(core_x1 - edge - widths[3], SITE_WIDTH, "down")]
        left.append(snap(left[0] + widths[0] + channel, SITE_WIDTH, "up"))
        right.insert(0, snap(right[0] - channel - widths[2], SITE_WIDTH, "down"))
        return left + right

    north_x = columns([bank_width] * 4, north_edge)
    south_x = columns([fifo.width, lookup.width, lookup.width, fifo.width], south_edge)

    def outline(rows):
        core_y1 = round(core_y0 + rows * ROW_HEIGHT, 4)
        height = core_y1 - core_y0

        # north tier: banks turned, inside their keep-outs at the core edge and with their top edges
        # on the routing grid; rows above the banks only drew the handler away from the banks' ports
        # and crowded the corners of the centre column, and the few pins on the north edges of the
        # banks are reached through the keep-out and the die margin
        bank_top = top_on_grid(core_y1 - halo, "up")
        bank_y = round(bank_top - bank.width, 4)
        middle_top = bank_y

        # most of the extra height goes to the band between the tiers, where the ports of the banks
        # and lookups meet the handler and the pass-through crosses, and the rest to the band below
        # the south tier
        extra = height - least_height
        middle_band = channel + float(setting("MIDDLE_BAND_SHARE")) * extra
        south_band_top = middle_top - middle_band - lookup.height
        south_band = south_band_top - core_y0

        # where each port's logic lies
        middle_y = (middle_top + south_band_top + lookup.height) / 2
        handler = (core_x0 + width / 2, middle_y)
        engine = (core_x0 + width / 2, core_y0 + south_band / 2)
        codec = {0: (south_x[0] + fifo.width / 2, core_y0 + south_band / 2),
                 1: (south_x[3] + fifo.width / 2, core_y0 + south_band / 2)}

        # R270 is no mirror image of R90 and would put the east banks' port 0 address and clock pins
        # on their north edges, so the mirrored turns are offered too
        placements = []
        for index in range(4):
            def origin(orient, index=index):
                return (north_x[index], bank_y)
            orient = best_orientation(bank, TURNED, origin, {0: handler, 1: handler})
            placements.append((banks[index], BANK, north_x[index], bank_y, orient))

        def south_origin(x, master):
            def origin(orient):
                _, height = placed_size(master, orient)
                return (x, top_on_grid(south_band_top + height, "up") - height)
            return origin

        for channel_index, x in ((0, south_x[0]), (1, south_x[3])):
            origin = south_origin(x, fifo)
            orient = best_orientation(fifo, UNTURNED, origin, {0: codec[channel_index], 1: handler})
            placements.append((fifos[channel_index], FIFO, *origin(orient), orient))
        for lookup_index, x in ((0, south_x[1]), (1, south_x[2])):
            origin = south_origin(x, lookup)
            orient = best_orientation(lookup, UNTURNED, origin, {0: handler, 1: engine})
            placements.append((lookups[lookup_index], LOOKUP, *origin(orient), orient))

        # free core as the utilization check counts it
        blocked = 0.0
        for _, cell, x, y, orient in placements:
            placed_width, placed_height = placed_size(masters[cell], orient)
            x1, y1 = max(x - halo, core_x0), max(y - halo, core_y0)
            x2, y2 = min(x + placed_width + halo, core_x1), min(y + placed_height + halo, core_y1)
            blocked += max(0.0, x2 - x1) * max(0.0, y2 - y1)
        free = (core_x1 - core_x0) * height - blocked
        return core_y1, middle_band, south_band, south_band_top, middle_top, codec, placements, free

    rows = math.ceil(least_height / ROW_HEIGHT)
    while True:
        core_y1, middle_band, south_band, south_band_top, middle_top, codec, placements, free = outline(rows)
        if needed / free <= utilization:
            break
        rows += 1
    die_height = snap(core_y1 + margin_y, ROW_HEIGHT, "up")

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {{0 0 {die_width} {die_height}}}\n")
        out.write(f"set core_area {{{core_x0} {core_y0} {round(core_x1, 4)} {core_y1}}}\n")
        out.write("set macros {\n")
        for name, _, x, y, orient in placements:
            out.write(f"  {{{{{name}}} {snap(x, GRID)} {snap(y, GRID)} {orient}}}\n")
        out.write("}\n")

    geometry = {
        "die": [0, 0, die_width, die_height],
        "middle_band": [round(south_band_top + lookup.height, 3), round(middle_top, 3)],
        "north_centre": [north_x[1] + bank_width, north_x[2]],
        "south_centre": [south_x[1] + lookup.width, south_x[2]],
        "west_lookup_centre": south_x[1] + lookup.width / 2,
        "codec": {str(k): list(v) for k, v in codec.items()},
    }
    with open(args.geometry, "w") as out:
        json.dump(geometry, out, indent=1)

    with open(args.report, "w") as out:
        out.write(f"netlist cell area           {cell_area / 1e6:.4f} mm2 ({cells} cells, {flops} flops)\n")
        out.write(f"scan flop growth            {scan_area / 1e6:.4f} mm2\n")
        out.write(f"routed cell area            {needed / 1e6:.4f} mm2 (last layout)\n")
        out.write(f"free core                   {free / 1e6:.4f} mm2, {100 * needed / free:.1f} % utilization\n")
        out.write(f"core                        {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um "
                  f"({(core_x1 - core_x0) * (core_y1 - core_y0) / 1e6:.3f} mm2, aspect {(core_x1 - core_x0) / (core_y1 - core_y0):.2f})\n")
        out.write(f"least widths                north tier {north_least:.1f} um, south tier {south_least:.1f} um\n")
        out.write(f"die                         {die_width} x {die_height} um\n")
        out.write(f"middle band                 {middle_band:.1f} um, south band {south_band:.1f} um\n")
        for name, cell, x, y, orient in placements:
            _, height = placed_size(masters[cell], orient)
            out.write(f"{name:34s} {orient:5s} {x:9.3f} {y:9.3f}  top {y + height:9.3f}\n")


if __name__ == "__main__":
    main()
